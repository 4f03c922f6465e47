// ============================================================================
// jd_pivot_trace.sv: pivot unit events for the cycle tables
// ============================================================================

module jd_pivot_trace (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic [2:0] state,
  input logic [4:0] order,
  input logic       factor_done,
  input logic       pass_end,
  input logic       forward,
  input logic       done
);

  // state codes of jd_pivot
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] LIST   = 3'd1;
  localparam logic [2:0] FACTOR = 3'd2;
  localparam logic [2:0] SOLVE  = 3'd3;

  longint     cycle       = 0;
  logic [2:0] state_prior = IDLE;

  // Each event is printed with the count of the clk edge at which the pivot
  // unit takes it, from the values before the edge.
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (state == IDLE && start)                 $display("PIVOT %0d start", cycle);
      if (state == FACTOR && state_prior == LIST) $display("PIVOT %0d factor %0d", cycle, order);
      if (state == FACTOR && factor_done)         $display("PIVOT %0d factored", cycle);
      if (state == SOLVE && pass_end && forward)  $display("PIVOT %0d pass forward", cycle);
      if (state == SOLVE && pass_end && !forward) $display("PIVOT %0d pass backward", cycle);
      if (done)                                   $display("PIVOT %0d done", cycle);
    end
    state_prior <= state;
  end

endmodule

// The engine's clock runs free, where the pivot unit's own is gated.
bind jd_engine jd_pivot_trace pivot_trace (
  .clk         (clk),
  .rst_n       (rst_core_n),
  .start       (u_pivot.start),
  .state       (u_pivot.state_q),
  .order       (u_pivot.order_q),
  .factor_done (u_pivot.factor_done),
  .pass_end    (u_pivot.pass_end),
  .forward     (u_pivot.sb_forward_q),
  .done        (u_pivot.done)
);
