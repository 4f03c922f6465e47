// ============================================================================
// scan_shift_tb.sv: shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 9;
  localparam real DRIVE_SKEW = 1.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Both resets stay released. In test mode they reach the flops directly,
  // and the tester holds them still while it shifts.
  logic        clk         = 1'b0;
  logic        rst_n       = 1'b1;
  logic        reg_clk     = 1'b0;
  logic        reg_rst_n   = 1'b1;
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
  logic        sym_ready   = 1'b0;
  logic [15:0] sym_i;
  logic [15:0] sym_q;
  logic [3:0]  sym_code;
  logic        test_mode   = 1'b1;
  logic        scan_en     = 1'b1;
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
  // Run options
  // ==========================================================================

  int unsigned seed        = 1;
  int          bits        = 0;
  real         period      = 50.0;
  real         reg_offset  = 17.0;
  int          chains_done = 0;
  int          length         [CHAINS];
  bit          register_clock [CHAINS];
  int          checked        [CHAINS];
  int          mismatches     [CHAINS];
  int          unknown        [CHAINS];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bits=%d", bits));
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("reg_offset_ns=%f", reg_offset));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops;
      int clock;
      flops = 0;
      clock = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), flops));
      void'($value$plusargs($sformatf("clock%0d=%%d", chain), clock));
      length[chain]         = flops;
      register_clock[chain] = clock != 0;
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks shift at the same period. reg_clk is offset so that a chain
  // taken by the wrong clock lands its bits at the wrong time.
  initial begin
    #1;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(1 + reg_offset);
    forever begin
      #(period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Chains
  // ==========================================================================

  // Bit e of the pattern enters at shift edge e + 1 and leaves scan_out
  // just after edge e + length, where it is sampled at the falling edge.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic shift_clock;
    assign shift_clock = register_clock[chain] ? reg_clk : clk;

    bit          sent [$];
    int unsigned state;

    initial begin
      #0;
      checked[chain]    = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
      state = seed * 32'h9E37_79B9 + chain * 32'h85EB_CA6B + 1;
      for (int index = 0; index < bits; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent.push_back(state[31]);
      end

      if (length[chain] <= 0 || bits <= length[chain]) begin
        chains_done++;
      end else begin
        scan_in[chain] = sent[0];
        for (int edge_count = 1; edge_count <= bits; edge_count++) begin
          @(posedge shift_clock);
          #(DRIVE_SKEW);
          if (edge_count < bits) scan_in[chain] = sent[edge_count];
          @(negedge shift_clock);
          if (edge_count >= length[chain]) begin
            checked[chain]++;
            if (scan_out[chain] !== sent[edge_count - length[chain]]) begin
              if ($isunknown(scan_out[chain])) unknown[chain]++;
              else mismatches[chain]++;
              if (unknown[chain] + mismatches[chain] == 1) begin
                $display("chain %0d: first miss at shift edge %0d (%.1f ns), scan_out %b, expected %b",
                         chain, edge_count, $realtime, scan_out[chain], sent[edge_count - length[chain]]);
              end
            end
          end
        end
        chains_done++;
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic string verdict(input int chain);
    if (length[chain] <= 0) return "FAIL (no length given)";
    if (bits <= length[chain]) return "FAIL (pattern not longer than the chain)";
    if (checked[chain] != bits - length[chain] + 1) return "FAIL (shift not finished)";
    if (mismatches[chain] != 0 || unknown[chain] != 0) return "FAIL";
    return "pass";
  endfunction

  task automatic report_and_finish(input bit timed_out);
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      result = verdict(chain);
      if (result != "pass") failed++;
      $display("CHAIN %0d clock %s length %0d checked %0d mismatches %0d unknown %0d %s",
               chain, register_clock[chain] ? "reg_clk" : "clk", length[chain],
               checked[chain], mismatches[chain], unknown[chain], result);
    end
    if (timed_out) $display("SCAN FAIL: time-out at %.1f ns", $realtime);
    else if (failed == 0) $display("SCAN PASS: %0d bits on %0d chains", bits, CHAINS);
    else $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  endtask

  initial begin
    #1;
    if (bits <= 0) begin
      $display("SCAN FAIL: no pattern length given (+bits)");
      $finish;
    end
    fork
      begin
        wait (chains_done == CHAINS);
        #(period);
        report_and_finish(1'b0);
      end
      begin
        #((bits + 8) * period + reg_offset + 10.0);
        report_and_finish(1'b1);
      end
    join_any
  end

endmodule
