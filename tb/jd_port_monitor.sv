// ============================================================================
// jd_port_monitor.sv: protocol checks on the engine ports
// ============================================================================

`timescale 1ns/1ps

module jd_port_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        enable,
  input  logic        short_requests,
  input  logic        smp_valid,
  input  logic        smp_ready,
  input  logic        slot_strobe,
  input  logic        slot_busy,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        sym_valid,
  input  logic        sym_ready,
  input  logic [15:0] sym_i,
  input  logic [15:0] sym_q,
  input  logic [3:0]  sym_code,
  output int          violations
);

  // ==========================================================================
  // Limits
  // ==========================================================================

  // Both reset synchronizers have two stages, so the logic behind a port
  // leaves reset at the second rising edge after the reset port rises.
  localparam int RELEASE_EDGES = 2;
  localparam int STROBE_WINDOW = 16;

  initial violations = 0;

  task automatic violation(input string message);
    violations++;
    $error("port check: %s", message);
  endtask

  // ==========================================================================
  // Edges since each reset ended
  // ==========================================================================

  int core_edges;
  int core_reg_edges;

  initial begin
    core_edges     = 0;
    core_reg_edges = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_edges = 0;
    end else if (core_edges < 1000) begin
      core_edges = core_edges + 1;
    end
  end

  // Counted at reg_clk edges only, so that a reset asserted after an edge
  // does not hide what that edge did.
  bit core_reset_since_edge = 1'b0;

  always @(negedge rst_n) core_reset_since_edge = 1'b1;

  always @(posedge reg_clk) begin
    if (!rst_n) begin
      core_reg_edges = 0;
    end else if (core_reset_since_edge) begin
      core_reg_edges = 1;
    end else if (core_reg_edges < 1000) begin
      core_reg_edges = core_reg_edges + 1;
    end
    core_reset_since_edge = !rst_n;
  end

  // ==========================================================================
  // Core clock ports
  // ==========================================================================

  longint      cycle;
  bit          previous_valid;
  bit          busy_previous;
  bit          hold_pending;
  logic [35:0] held_symbol;
  bit          accept_expected;
  longint      last_discard;
  bit          in_reset;

  initial begin
    cycle           = 0;
    previous_valid  = 1'b0;
    busy_previous   = 1'b0;
    hold_pending    = 1'b0;
    held_symbol     = '0;
    accept_expected = 1'b0;
    last_discard    = -1000;
  end

  always @(negedge clk) begin
    cycle++;
    in_reset = !rst_n || core_edges <= RELEASE_EDGES;

    if (enable && in_reset) begin
      if (slot_busy !== 1'b1 || smp_ready !== 1'b0 || sym_valid !== 1'b0) begin
        violation($sformatf("%s: slot_busy %b smp_ready %b sym_valid %b, expected 1 0 0",
                            rst_n ? $sformatf("cycle %0d after rst_n rose", core_edges + 1) : "rst_n asserted",
                            slot_busy, smp_ready, sym_valid));
      end
      previous_valid  = 1'b0;
      hold_pending    = 1'b0;
      accept_expected = 1'b0;
      last_discard    = -1000;
    end

    // the first cycle after the core has left reset
    if (enable && rst_n && core_edges == RELEASE_EDGES + 1) begin
      if (slot_busy !== 1'b0) violation("slot_busy not low in the fourth cycle after rst_n rose");
      if (smp_ready !== 1'b1) violation("smp_ready not high in the fourth cycle after rst_n rose");
    end

    if (enable && !in_reset) begin

      // known levels
      if ($isunknown({slot_busy, smp_ready, sym_valid})) begin
        violation($sformatf("unknown control output: slot_busy %b smp_ready %b sym_valid %b",
                            slot_busy, smp_ready, sym_valid));
      end
      if (sym_valid === 1'b1 && $isunknown({sym_code, sym_i, sym_q})) begin
        violation("unknown symbol data while sym_valid is high");
      end

      // idle and symbol rules
      if (slot_busy === 1'b0 && smp_ready !== 1'b1) violation("smp_ready low while idle outside reset");
      if (sym_valid === 1'b1 && slot_busy !== 1'b1) violation("sym_valid high while slot_busy is low");

      // symbol stability under back-pressure
      if (hold_pending) begin
        if (sym_valid !== 1'b1) begin
          violation("sym_valid fell before the symbol was accepted");
        end else if ({sym_code, sym_i, sym_q} !== held_symbol) begin
          violation($sformatf("symbol changed before acceptance: %h to %h",
                              held_symbol, {sym_code, sym_i, sym_q}));
        end
      end
      hold_pending = sym_valid === 1'b1 && sym_ready !== 1'b1;
      held_symbol  = {sym_code, sym_i, sym_q};

      // strobe acceptance
      if (previous_valid) begin
        if (accept_expected && slot_busy !== 1'b1) begin
          violation("strobe not accepted although slot_busy was low and no sample was discarded");
        end
        if (!accept_expected && !busy_previous && slot_busy === 1'b1) begin
          violation("slot_busy rose without an acceptable strobe");
        end
      end
      if (smp_valid === 1'b1 && smp_ready === 1'b1 && slot_busy === 1'b0) last_discard = cycle;
      accept_expected = slot_strobe === 1'b1 && slot_busy === 1'b0 &&
                        cycle - last_discard > STROBE_WINDOW;
      busy_previous   = slot_busy === 1'b1;
      previous_valid  = 1'b1;
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit          ack_previous;
  bit          request_previous;
  logic [31:0] rdata_previous;
  bit          reg_sample_valid;
  bit          read_acknowledged;

  initial begin
    read_acknowledged = 1'b0;
    ack_previous     = 1'b0;
    request_previous = 1'b0;
    rdata_previous   = '0;
    reg_sample_valid = 1'b0;
  end

  always @(negedge reg_rst_n) reg_sample_valid = 1'b0;

  always @(negedge reg_clk) begin
    if (enable && !reg_rst_n) begin
      if (reg_ack !== 1'b0) violation("reg_ack not low while reg_rst_n is asserted");
      reg_sample_valid = 1'b0;
    end

    if (enable && reg_rst_n) begin
      if ($isunknown(reg_ack)) violation("reg_ack unknown");

      // reg_rdata is defined only after a read. The master still holds reg_we
      // in the sample where reg_ack is first seen.
      if (reg_ack === 1'b1 && !(reg_sample_valid && ack_previous)) begin
        read_acknowledged = reg_we === 1'b0;
        if (reg_req !== 1'b1 && !short_requests) violation("reg_ack rose without a pending request");
        if (core_reg_edges <= RELEASE_EDGES) begin
          if (core_reg_edges == 0) violation("reg_ack rose while rst_n was asserted");
          else violation($sformatf("reg_ack rose at reg_clk edge %0d after rst_n rose", core_reg_edges));
        end
      end

      if (reg_sample_valid && ack_previous && reg_ack === 1'b0 && request_previous) begin
        violation("reg_ack fell while reg_req was still high");
      end

      if (reg_ack === 1'b1 && read_acknowledged && $isunknown(reg_rdata)) begin
        violation("reg_rdata unknown while reg_ack is high after a read");
      end

      if (reg_sample_valid && ack_previous && reg_ack === 1'b1 && read_acknowledged &&
          reg_rdata !== rdata_previous) begin
        violation($sformatf("reg_rdata changed while reg_ack was high: %h to %h", rdata_previous, reg_rdata));
      end

      ack_previous     = reg_ack === 1'b1;
      request_previous = reg_req === 1'b1;
      rdata_previous   = reg_rdata;
      reg_sample_valid = 1'b1;
    end
  end

endmodule
