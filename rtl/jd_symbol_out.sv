// ============================================================================
// jd_symbol_out.sv: soft-symbol output register and skid buffer
// ============================================================================

module jd_symbol_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [3:0]  in_code,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [15:0] sym_i,
  output logic [15:0] sym_q,
  output logic [3:0]  sym_code,

  input  logic        field_done_in,
  output logic        field_done
);

  localparam int WIDTH = 36;

  // ==========================================================================
  // Queue of three: output register then two skid entries
  // ==========================================================================

  logic [2:0]       valid_q;
  logic [WIDTH-1:0] entry_q [3];
  logic             ready_q;

  logic             push;
  logic             pop;
  logic [WIDTH-1:0] in_word;
  logic [2:0]       shifted;
  logic [2:0]       valid_next;
  logic [2:0]       load_in;

  assign in_word = {in_code, in_i, in_q};
  assign push    = in_valid & ready_q;
  assign pop     = valid_q[0] & sym_ready;

  // Entries move down one place on a pop, and the new word fills the first free place.
  assign shifted    = pop ? {1'b0, valid_q[2:1]} : valid_q;
  assign load_in[0] = push & ~shifted[0];
  assign load_in[1] = push & shifted[0] & ~shifted[1];
  assign load_in[2] = push & shifted[1] & ~shifted[2];
  assign valid_next = shifted | load_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 3'b000;
      ready_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      ready_q <= ~valid_next[2];
    end
  end

  always_ff @(posedge clk) begin
    if (load_in[0]) begin
      entry_q[0] <= in_word;
    end else if (pop) begin
      entry_q[0] <= entry_q[1];
    end

    if (load_in[1]) begin
      entry_q[1] <= in_word;
    end else if (pop) begin
      entry_q[1] <= entry_q[2];
    end

    if (load_in[2]) begin
      entry_q[2] <= in_word;
    end
  end

  // ==========================================================================
  // End of a data field
  // ==========================================================================

  // The engine reports a field's end once its last word is in the queue. The
  // report is held back to the cycle in which that word leaves at the port, and
  // is then combinational from sym_ready, because the slot must end with the
  // port's last transfer.
  logic       done_pending_q;
  logic [1:0] left_q;
  logic [1:0] in_queue;
  logic [1:0] left;
  logic       pending;
  logic       done;

  assign in_queue = {1'b0, valid_q[0]} + {1'b0, valid_q[1]} + {1'b0, valid_q[2]};
  assign left     = field_done_in ? in_queue : left_q;
  assign pending  = field_done_in | done_pending_q;
  assign done     = pending & ((pop & (left == 2'd1)) | (left == 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending_q <= 1'b0;
      left_q         <= '0;
    end else begin
      done_pending_q <= pending & ~done;
      left_q         <= left - {1'b0, pop};
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign in_ready   = ready_q;
  assign sym_valid  = valid_q[0];
  assign sym_code   = entry_q[0][35:32];
  assign sym_i      = entry_q[0][31:16];
  assign sym_q      = entry_q[0][15:0];
  assign field_done = done;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // verilator lint_off SYNCASYNCNET
  output_held : assert property (@(posedge clk) disable iff (!rst_n)
    sym_valid && !sym_ready |=> sym_valid && $stable({sym_code, sym_i, sym_q}));

  one_field_at_a_time : assert property (@(posedge clk) disable iff (!rst_n)
    !(field_done_in && done_pending_q));

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(push && shifted[2]));
  // verilator lint_on SYNCASYNCNET

endmodule
