// ============================================================================
// jd_lane.sv: complex multiply-accumulate lane
// ============================================================================

module jd_lane #(
  parameter bit RAW_READ = 1'b1
) (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        clk_en,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        op_valid,
  input  logic [31:0] op_a,
  input  logic [31:0] op_b,
  input  logic        op_conj_a,
  input  logic        op_conj_b,
  input  logic        op_neg,
  input  logic        op_clear,
  input  logic [1:0]  op_acc,

  input  logic        rd_valid,
  input  logic [1:0]  rd_acc,
  input  logic [4:0]  rd_shift,
  input  logic        rd_wide,
  input  logic        rd_exact,

  output logic        rd_ready,
  output logic [63:0] rd_data,
  output logic [11:0] rd_ext,
  output logic [39:0] rd_raw
);

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  logic               op_valid_0;
  logic signed [16:0] ii_a_0;
  logic signed [16:0] qq_a_0;
  logic signed [16:0] iq_a_0;
  logic signed [16:0] qi_a_0;
  logic signed [15:0] b_i_0;
  logic signed [15:0] b_q_0;
  logic               neg_0;
  logic               clear_0;
  logic [1:0]         acc_0;
  logic               rd_valid_0;
  logic [1:0]         rd_acc_0;
  logic [4:0]         rd_shift_0;
  logic               rd_wide_0;
  logic               rd_exact_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_0 <= 1'b0;
      rd_valid_0 <= 1'b0;
    end else begin
      op_valid_0 <= op_valid;
      rd_valid_0 <= rd_valid;
    end
  end

  // (a_i + j ka a_q)(b_i + j kb b_q), ka and kb -1 under conjugation:
  // real a_i b_i - ka kb a_q b_q, imaginary kb a_i b_q + ka a_q b_i.
  // Each product takes its multiplicand with the sign of its term, from a
  // register of its own, so that the conjugation flags stay off the adders
  // and no register carries the load of two multipliers.
  function automatic logic signed [16:0] signed_operand(input logic [15:0] value,
                                                        input logic        negate);
    logic signed [16:0] wide;
    wide = 17'($signed(value));
    return negate ? -wide : wide;
  endfunction

  logic sub_qq;

  assign sub_qq = (op_conj_a == op_conj_b);

  // Pipeline data registers load in every cycle and only the valid bits
  // qualify them, which saves an enable multiplexer on each bit.
  always_ff @(posedge clk) begin
    ii_a_0     <= signed_operand(op_a[31:16], 1'b0);
    qq_a_0     <= signed_operand(op_a[15:0], sub_qq);
    iq_a_0     <= signed_operand(op_a[31:16], op_conj_b);
    qi_a_0     <= signed_operand(op_a[15:0], op_conj_a);
    b_i_0      <= op_b[31:16];
    b_q_0      <= op_b[15:0];
    neg_0      <= op_neg;
    clear_0    <= op_clear;
    acc_0      <= op_acc;
    rd_acc_0   <= rd_acc;
    rd_shift_0 <= rd_shift;
    rd_wide_0  <= rd_wide;
    rd_exact_0 <= rd_exact;
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each product is split on its second operand into a signed upper byte
  // and an unsigned lower byte, so the multiplier spans two stages.
  function automatic logic signed [23:0] upper_product(input logic signed [16:0] x,
                                                       input logic [7:0]         y_upper);
    logic signed [23:0] x_wide;
    logic signed [23:0] y_wide;
    x_wide = 24'(x);
    y_wide = {{16{y_upper[7]}}, y_upper};
    return x_wide * y_wide;
  endfunction

  function automatic logic signed [23:0] lower_product(input logic signed [16:0] x,
                                                       input logic [7:0]         y_lower);
    logic signed [23:0] x_wide;
    logic signed [23:0] y_wide;
    x_wide = 24'(x);
    y_wide = {16'd0, y_lower};
    return x_wide * y_wide;
  endfunction

  logic               op_valid_1;
  logic signed [23:0] ii_upper_1;
  logic signed [23:0] ii_lower_1;
  logic signed [23:0] qq_upper_1;
  logic signed [23:0] qq_lower_1;
  logic signed [23:0] iq_upper_1;
  logic signed [23:0] iq_lower_1;
  logic signed [23:0] qi_upper_1;
  logic signed [23:0] qi_lower_1;
  logic               neg_1;
  logic               clear_1;
  logic [1:0]         acc_1;
  logic               rd_valid_1;
  logic [1:0]         rd_acc_1;
  logic [4:0]         rd_shift_1;
  logic               rd_wide_1;
  logic               rd_exact_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_1 <= 1'b0;
      rd_valid_1 <= 1'b0;
    end else begin
      op_valid_1 <= op_valid_0;
      rd_valid_1 <= rd_valid_0;
    end
  end

  always_ff @(posedge clk) begin
    ii_upper_1 <= upper_product(ii_a_0, b_i_0[15:8]);
    ii_lower_1 <= lower_product(ii_a_0, b_i_0[7:0]);
    qq_upper_1 <= upper_product(qq_a_0, b_q_0[15:8]);
    qq_lower_1 <= lower_product(qq_a_0, b_q_0[7:0]);
    iq_upper_1 <= upper_product(iq_a_0, b_q_0[15:8]);
    iq_lower_1 <= lower_product(iq_a_0, b_q_0[7:0]);
    qi_upper_1 <= upper_product(qi_a_0, b_i_0[15:8]);
    qi_lower_1 <= lower_product(qi_a_0, b_i_0[7:0]);
    neg_1      <= neg_0;
    clear_1    <= clear_0;
    acc_1      <= acc_0;
    rd_acc_1   <= rd_acc_0;
    rd_shift_1 <= rd_shift_0;
    rd_wide_1  <= rd_wide_0;
    rd_exact_1 <= rd_exact_0;
  end

  // ==========================================================================
  // Complex product
  // ==========================================================================

  function automatic logic signed [32:0] join_product(input logic signed [23:0] upper,
                                                      input logic signed [23:0] lower);
    return (33'(upper) <<< 8) + 33'(lower);
  endfunction

  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;

  assign real_sum = join_product(ii_upper_1, ii_lower_1) + join_product(qq_upper_1, qq_lower_1);
  assign imag_sum = join_product(iq_upper_1, iq_lower_1) + join_product(qi_upper_1, qi_lower_1);

  logic               op_valid_2;
  logic signed [32:0] real_2;
  logic signed [32:0] imag_2;
  logic               neg_2;
  logic               clear_2;
  logic [1:0]         acc_2;
  logic               rd_valid_2;
  logic [1:0]         rd_acc_2;
  logic [4:0]         rd_shift_2;
  logic               rd_wide_2;
  logic               rd_exact_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_2 <= 1'b0;
      rd_valid_2 <= 1'b0;
    end else begin
      op_valid_2 <= op_valid_1;
      rd_valid_2 <= rd_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    real_2     <= real_sum;
    imag_2     <= imag_sum;
    neg_2      <= neg_1;
    clear_2    <= clear_1;
    acc_2      <= acc_1;
    rd_acc_2   <= rd_acc_1;
    rd_shift_2 <= rd_shift_1;
    rd_wide_2  <= rd_wide_1;
    rd_exact_2 <= rd_exact_1;
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // One register pair for each accumulator, on a gate of its own, so the
  // four are read from a packed net and no reader takes them for a memory.
  wire  [3:0][39:0]   acc_i_all;
  wire  [3:0][39:0]   acc_q_all;
  logic signed [39:0] base_i;
  logic signed [39:0] base_q;
  logic signed [39:0] next_i;
  logic signed [39:0] next_q;

  assign base_i = clear_2 ? 40'sd0 : $signed(acc_i_all[acc_2]);
  assign base_q = clear_2 ? 40'sd0 : $signed(acc_q_all[acc_2]);
  logic signed [39:0] real_wide;
  logic signed [39:0] imag_wide;

  assign real_wide = 40'(real_2);
  assign imag_wide = 40'(imag_2);
  assign next_i    = base_i + (real_wide ^ {40{neg_2}}) + 40'(neg_2);
  assign next_q    = base_q + (imag_wide ^ {40{neg_2}}) + 40'(neg_2);

  // Each accumulator pair has a gate of its own on the ungated clock, whose
  // enable carries the lane's, so that no accumulator passes two gates.
  for (genvar index = 0; index < 4; index++) begin : g_acc
    logic acc_clk;

    jd_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (clk_en && op_valid_2 && acc_2 == 2'(index)),
      .scan_en   (scan_en),
      .gated_clk (acc_clk)
    );

    logic signed [39:0] acc_i_q;
    logic signed [39:0] acc_q_q;

    always_ff @(posedge acc_clk) begin
      acc_i_q <= next_i;
      acc_q_q <= next_q;
    end

    assign acc_i_all[index] = acc_i_q;
    assign acc_q_all[index] = acc_q_q;
  end

  // ==========================================================================
  // Raw read of the real part
  // ==========================================================================

  // The pivot takes its diagonal from here, past the rounding stages. The
  // value is sampled one stage ahead of the rounded read, so an op in the
  // accumulate stage in the same cycle is forwarded, and the read still sees
  // exactly the ops issued before it. The register loads in every cycle and
  // is valid only in the third cycle after the read.
  if (RAW_READ) begin : g_raw
    logic signed [39:0] raw_3;

    always_ff @(posedge clk) begin
      if (op_valid_2 && acc_2 == rd_acc_1) begin
        raw_3 <= next_i;
      end else begin
        raw_3 <= $signed(acc_i_all[rd_acc_1]);
      end
    end

    assign rd_raw = raw_3;
  end else begin : g_no_raw
    assign rd_raw = 40'd0;
  end

  // ==========================================================================
  // Read: round, shift, saturate
  // ==========================================================================

  // The read takes the accumulator before this cycle's update, so an op
  // issued together with the read is not seen by it.
  logic signed [40:0] half;
  logic               rd_valid_3;
  logic signed [40:0] round_i_3;
  logic signed [40:0] round_q_3;
  logic [4:0]         rd_shift_3;
  logic               rd_wide_3;
  logic               rd_exact_3;

  assign half = (rd_shift_2 == 5'd0) ? 41'sd0 : (41'sd1 <<< (rd_shift_2 - 5'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_3 <= 1'b0;
    end else begin
      rd_valid_3 <= rd_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    round_i_3  <= 41'($signed(acc_i_all[rd_acc_2])) + half;
    round_q_3  <= 41'($signed(acc_q_all[rd_acc_2])) + half;
    rd_shift_3 <= rd_shift_2;
    rd_wide_3  <= rd_wide_2;
    rd_exact_3 <= rd_exact_2;
  end

  logic               rd_valid_4;
  logic signed [40:0] shift_i_4;
  logic signed [40:0] shift_q_4;
  logic               rd_wide_4;
  logic               rd_exact_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_4 <= 1'b0;
    end else begin
      rd_valid_4 <= rd_valid_3;
    end
  end

  always_ff @(posedge clk) begin
    shift_i_4 <= round_i_3 >>> rd_shift_3;
    shift_q_4 <= round_q_3 >>> rd_shift_3;
    rd_wide_4  <= rd_wide_3;
    rd_exact_4 <= rd_exact_3;
  end

  function automatic logic [31:0] saturate(input logic signed [40:0] value,
                                           input logic               wide,
                                           input logic               exact);
    logic [31:0] result;
    if (exact) begin
      result = value[31:0];
    end else if (wide) begin
      if (value > 41'sh0_7FFF_FFFF) begin
        result = 32'h7FFF_FFFF;
      end else if (value < -41'sh0_8000_0000) begin
        result = 32'h8000_0000;
      end else begin
        result = value[31:0];
      end
    end else begin
      if (value > 41'sd32767) begin
        result = 32'h0000_7FFF;
      end else if (value < -41'sd32768) begin
        result = 32'hFFFF_8000;
      end else begin
        result = value[31:0];
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= rd_valid_4;
    end
  end

  // rd_data holds its value until the next read completes. An exact read
  // leaves the low 32 bits unsaturated and gives bits 37 to 32 on rd_ext.
  logic read_clk;

  jd_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (clk_en && rd_valid_4),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= {saturate(shift_i_4, rd_wide_4, rd_exact_4), saturate(shift_q_4, rd_wide_4, rd_exact_4)};
    rd_ext  <= {shift_i_4[37:32], shift_q_4[37:32]};
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // verilator lint_off SYNCASYNCNET
  exact_read_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    (rd_valid_4 && rd_exact_4) |->
      (shift_i_4 >= -41'sh20_0000_0000 && shift_i_4 < 41'sh20_0000_0000 &&
       shift_q_4 >= -41'sh20_0000_0000 && shift_q_4 < 41'sh20_0000_0000))
    else $error("lane: exact read out of 38 bits");
  // verilator lint_on SYNCASYNCNET

endmodule
