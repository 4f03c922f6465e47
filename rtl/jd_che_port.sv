// ============================================================================
// jd_che_port.sv: channel-estimate write port
// ============================================================================

module jd_che_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        che_we,
  input  logic [9:0]  che_addr,
  input  logic [31:0] che_data,
  input  logic        slot_busy,

  output logic        che0_en,
  output logic        che1_en,
  output logic [8:0]  che_word,
  output logic [31:0] che_wdata,

  output logic        ev_che_busy
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        we_q;
  logic        busy_q;
  logic [9:0]  addr_q;
  logic [31:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      we_q <= 1'b0;
    end else begin
      we_q <= che_we;
    end
  end

  // busy_q keeps slot_busy of the write's own cycle, so a write beside an
  // accepted strobe is still performed.
  always_ff @(posedge clk) begin
    busy_q <= slot_busy;
    addr_q <= che_addr;
    data_q <= che_data;
  end

  // ==========================================================================
  // Write into the user's bank
  // ==========================================================================

  logic write;

  assign write       = we_q & ~busy_q;
  assign che0_en     = write & ~addr_q[9];
  assign che1_en     = write & addr_q[9];
  assign che_word    = addr_q[8:0];
  assign che_wdata   = data_q;
  assign ev_che_busy = we_q & busy_q;

endmodule
