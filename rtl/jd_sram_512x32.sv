// ============================================================================
// jd_sram_512x32.sv: registered wrapper of one 512x32 SRAM
// ============================================================================

module jd_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // ==========================================================================
  // Request registers beside the macro
  // ==========================================================================

  logic        p0_csb_q;
  logic        p0_web_q;
  logic [8:0]  p0_addr_n_q;
  logic [31:0] p0_din_q;
  logic        p1_csb_q;
  logic [8:0]  p1_addr_n_q;

  // The address is held inverted because each pin is driven through its own inverter.
  always_ff @(posedge clk) begin
    p0_csb_q <= ~p0_en;
    p1_csb_q <= ~p1_en;
  end

  // The rest of a request loads only with it, since the macro reads it only
  // at an edge at which its port is selected.
  logic p0_request_clk;
  logic p1_request_clk;

  jd_clock_gate u_p0_request_gate (
    .clk       (clk),
    .enable    (p0_en),
    .scan_en   (scan_en),
    .gated_clk (p0_request_clk)
  );

  jd_clock_gate u_p1_request_gate (
    .clk       (clk),
    .enable    (p1_en),
    .scan_en   (scan_en),
    .gated_clk (p1_request_clk)
  );

  always_ff @(posedge p0_request_clk) begin
    p0_web_q    <= ~p0_we;
    p0_addr_n_q <= ~p0_addr;
    p0_din_q    <= p0_wdata;
  end

  always_ff @(posedge p1_request_clk) begin
    p1_addr_n_q <= ~p1_addr;
  end

  // ==========================================================================
  // Address pin drivers
  // ==========================================================================

  logic [8:0] p0_addr_pin;
  logic [8:0] p1_addr_pin;

  // One strong inverter per pin meets the macro's address slew limit.
  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_addr_pin
    sky130_fd_sc_hd__inv_8 u_p0_inv (
      .A (p0_addr_n_q[bit_index]),
      .Y (p0_addr_pin[bit_index])
    );
    sky130_fd_sc_hd__inv_8 u_p1_inv (
      .A (p1_addr_n_q[bit_index]),
      .Y (p1_addr_pin[bit_index])
    );
  end

  // ==========================================================================
  // Port clock gates
  // ==========================================================================

  logic p0_clk;
  logic p1_clk;

  // Each port is clocked only at the edges at which its request register
  // holds a request. The macro model's read data hold between reads.
  jd_clock_gate u_p0_gate (
    .clk       (clk),
    .enable    (~p0_csb_q),
    .scan_en   (scan_en),
    .gated_clk (p0_clk)
  );

  jd_clock_gate u_p1_gate (
    .clk       (clk),
    .enable    (~p1_csb_q),
    .scan_en   (scan_en),
    .gated_clk (p1_clk)
  );

  // A chip select held low after a falling edge of clk is taken by the macro
  // at the next rising edge, so the port clock must be high in that cycle.
  p0_clocked_when_selected : assert property (@(negedge clk) !p0_csb_q |=> p0_clk)
    else $error("SRAM wrapper: port 0 selected at an edge that its gate held");

  p1_clocked_when_selected : assert property (@(negedge clk) !p1_csb_q |=> p1_clk)
    else $error("SRAM wrapper: port 1 selected at an edge that its gate held");

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [31:0] p0_dout;
  logic [31:0] p1_dout;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (p0_clk),
    .csb0   (p0_csb_q),
    .web0   (p0_web_q),
    .wmask0 (4'b1111),
    .addr0  (p0_addr_pin),
    .din0   (p0_din_q),
    .dout0  (p0_dout),
    .clk1   (p1_clk),
    .csb1   (p1_csb_q),
    .addr1  (p1_addr_pin),
    .dout1  (p1_dout)
  );

  // ==========================================================================
  // Read data capture
  // ==========================================================================

  logic        p0_read_q;
  logic        p1_read_q;
  logic [31:0] p0_rdata_q;
  logic [31:0] p1_rdata_q;

  // The macro drives dout only after the falling edge of its read cycle, so
  // capture takes the word at the next rising edge and only after a read.
  always_ff @(posedge clk) begin
    p0_read_q <= ~p0_csb_q & p0_web_q;
    p1_read_q <= ~p1_csb_q;
  end

  always_ff @(posedge clk) begin
    if (p0_read_q) begin
      p0_rdata_q <= p0_dout;
    end
    if (p1_read_q) begin
      p1_rdata_q <= p1_dout;
    end
  end

  assign p0_rdata = p0_rdata_q;
  assign p1_rdata = p1_rdata_q;

endmodule
