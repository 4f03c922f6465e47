// ============================================================================
// netlist_reset_tb.sv: control outputs of a netlist through reset
// ============================================================================

`timescale 1ns/1ps

module netlist_reset_tb;

  localparam int  OUTPUTS       = 4;
  localparam int  SETTLE_CYCLES = 32;
  localparam int  ACK_TIMEOUT   = 40;
  localparam real DRIVE_SKEW    = 1.0;
  localparam real RUN_LIMIT     = 20000.0;

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CTRL    = 8'h01;
  localparam logic [7:0] ADDR_SIGMA2  = 8'h02;
  localparam logic [7:0] ADDR_CODE_EN = 8'h03;
  localparam logic [7:0] ADDR_SCALE   = 8'h04;
  localparam logic [7:0] ADDR_STATUS  = 8'h05;
  localparam logic [7:0] ADDR_FLAGS   = 8'h06;
  localparam logic [7:0] ADDR_CYCLES  = 8'h07;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // The resets start unknown and fall at time 0, so that every flop with a
  // reset sees an edge on it.
  logic        clk         = 1'b0;
  logic        rst_n;
  logic        reg_clk     = 1'b0;
  logic        reg_rst_n;
  logic        smp_valid   = 1'b0;
  logic        smp_ready;
  logic [11:0] smp_i       = '0;
  logic [11:0] smp_q       = '0;
  logic [2:0]  smp_ant     = '0;
  logic        che_we      = 1'b0;
  logic [9:0]  che_addr    = '0;
  logic [31:0] che_data    = '0;
  logic        slot_strobe = 1'b0;
  logic        slot_busy;
  logic        reg_req     = 1'b0;
  logic        reg_we      = 1'b0;
  logic [7:0]  reg_addr    = '0;
  logic [31:0] reg_wdata   = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        sym_valid;
  logic        sym_ready   = 1'b1;
  logic [15:0] sym_i;
  logic [15:0] sym_q;
  logic [3:0]  sym_code;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [8:0]  scan_in     = '0;
  logic [8:0]  scan_out;

  jd_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_ant     (smp_ant),
    .che_we      (che_we),
    .che_addr    (che_addr),
    .che_data    (che_data),
    .slot_strobe (slot_strobe),
    .slot_busy   (slot_busy),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .sym_code    (sym_code),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period = 12.8;
  real reg_period = 20.0;
  real reg_offset = 3.3;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    void'($value$plusargs("reg_offset_ns=%f", reg_offset));
  end

  initial begin
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(reg_offset);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Control outputs and their checks
  // ==========================================================================

  // Index of each output in the tables below
  localparam int SMP_READY = 0;
  localparam int SLOT_BUSY = 1;
  localparam int SYM_VALID = 2;
  localparam int REG_ACK   = 3;

  string names        [OUTPUTS] = '{"smp_ready", "slot_busy", "sym_valid", "reg_ack"};
  logic  reset_values [OUTPUTS] = '{1'b0, 1'b1, 1'b0, 1'b0};
  int    samples      [OUTPUTS] = '{0, 0, 0, 0};
  int    in_reset     [OUTPUTS] = '{0, 0, 0, 0};
  int    wrong_reset  [OUTPUTS] = '{0, 0, 0, 0};
  int    wrong_after  [OUTPUTS] = '{0, 0, 0, 0};
  int    unknown      [OUTPUTS] = '{0, 0, 0, 0};
  int    errors       = 0;

  // Rising clk edges since rst_n rose
  int    core_edges   = 0;
  bit    reading      = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("%.1f ns: %s", $realtime, message);
  endtask

  // One sample of an output at the falling edge of its clock. In reset the
  // output must hold its reset value, and after it the expected value, which
  // is x where any known value is allowed.
  task automatic sample(input int index, input logic value, input bit asserted, input logic expected);
    if (asserted) expected = reset_values[index];
    samples[index]++;
    if (asserted) in_reset[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] == 1) fail($sformatf("%s is %b", names[index], value));
    end else if (!$isunknown(expected) && value !== expected) begin
      if (asserted) begin
        wrong_reset[index]++;
        if (wrong_reset[index] == 1) fail($sformatf("%s is %b in reset, expected %b", names[index], value, expected));
      end else begin
        wrong_after[index]++;
        if (wrong_after[index] == 1) fail($sformatf("%s is %b after the release, expected %b", names[index], value, expected));
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1) core_edges++;
  end

  // slot_busy falls just after the third clk edge after rst_n rises, and
  // smp_ready rises with it (the interface, section 9.2).
  always @(negedge clk) begin
    bit asserted;
    asserted = rst_n !== 1'b1;
    sample(SLOT_BUSY, slot_busy, asserted, logic'(core_edges < 3));
    sample(SMP_READY, smp_ready, asserted, logic'(core_edges >= 3));
    sample(SYM_VALID, sym_valid, asserted, 1'b0);
  end

  always @(negedge reg_clk) begin
    bit asserted;
    asserted = reg_rst_n !== 1'b1;
    sample(REG_ACK, reg_ack, asserted, reading ? 1'bx : 1'b0);
  end

  // ==========================================================================
  // Register reads after reset
  // ==========================================================================

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    int waited;
    @(posedge reg_clk);
    #(DRIVE_SKEW);
    reg_addr = address;
    reg_we   = 1'b0;
    reg_req  = 1'b1;
    waited   = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("read of %s: no reg_ack after %0d reg_clk cycles", name, waited));
    end else if (reg_rdata !== expected) begin
      fail($sformatf("read of %s gives %h, reset value %h", name, reg_rdata, expected));
    end else begin
      $display("%.1f ns: read of %s gives its reset value %h", $realtime, name, reg_rdata);
    end
    @(posedge reg_clk);
    #(DRIVE_SKEW);
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0) fail($sformatf("read of %s: reg_ack stays high", name));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Each reset is released just after the first falling edge of its clock
  // once its minimum length (the interface, section 9.3) has passed, so that
  // it rises clear of a rising edge and of the samples.
  initial begin
    realtime core_minimum;
    realtime reg_minimum;
    core_minimum = (4.0 * clk_period > 3.0 * reg_period) ? 4.0 * clk_period : 3.0 * reg_period;
    reg_minimum  = 4.0 * reg_period;

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;

    fork
      begin
        #(core_minimum);
        @(negedge clk);
        #(DRIVE_SKEW);
        rst_n = 1'b1;
        $display("%.1f ns: rst_n released", $realtime);
      end
      begin
        #(reg_minimum);
        @(negedge reg_clk);
        #(DRIVE_SKEW);
        reg_rst_n = 1'b1;
        $display("%.1f ns: reg_rst_n released", $realtime);
      end
    join

    while (core_edges < SETTLE_CYCLES) @(negedge clk);
    reading = 1'b1;
    read_expect(ADDR_ID,      32'h4A44_0100, "ID");
    read_expect(ADDR_CTRL,    32'h0000_0004, "CTRL");
    read_expect(ADDR_SIGMA2,  32'h0000_0000, "SIGMA2");
    read_expect(ADDR_CODE_EN, 32'h0000_FFFF, "CODE_EN");
    read_expect(ADDR_SCALE,   32'h000E_0211, "SCALE");
    read_expect(ADDR_STATUS,  32'h0000_0000, "STATUS");
    read_expect(ADDR_FLAGS,   32'h0000_0000, "FLAGS");
    read_expect(ADDR_CYCLES,  32'h0000_0000, "CYCLES");
    reading = 1'b0;
    repeat (4) @(posedge reg_clk);
    finish_run(1'b0);
  end

  initial begin
    #(RUN_LIMIT);
    finish_run(1'b1);
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic finish_run(input bit timed_out);
    int failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      bit good;
      good = samples[index] > 0 && in_reset[index] > 0 && unknown[index] == 0 &&
             wrong_reset[index] == 0 && wrong_after[index] == 0;
      if (!good) failed++;
      $display("OUTPUT %s reset %b samples %0d in_reset %0d unknown %0d wrong_in_reset %0d wrong_after %0d %s",
               names[index], reset_values[index], samples[index], in_reset[index], unknown[index],
               wrong_reset[index], wrong_after[index], good ? "pass" : "FAIL");
    end
    if (timed_out) $display("RESET FAIL: time-out at %.1f ns", $realtime);
    else if (failed == 0 && errors == 0) $display("RESET PASS");
    else $display("RESET FAIL: %0d outputs, %0d errors", failed, errors);
    $finish;
  endtask

endmodule
