// ============================================================================
// jd_scale.sv: shared multiplier for scaled store and term products
// ============================================================================

module jd_scale #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,

  // Scaled store: sat16(rnd(value * mantissa, exponent - 14)) per component
  input  logic                in_valid,
  input  logic [31:0]         in_value,
  input  logic [15:0]         mantissa,
  input  logic [4:0]          exponent,
  input  logic [TAG_BITS-1:0] in_tag,

  // Complex product a * b, or conj(a) * b, two cycles later
  input  logic                product_valid,
  input  logic [31:0]         product_a,
  input  logic [31:0]         product_b,
  input  logic                product_conj,
  output logic [33:0]         product_real,
  output logic [33:0]         product_imag,

  output logic                result_valid,
  output logic [31:0]         result,
  output logic [TAG_BITS-1:0] result_tag,

  output logic [31:0]         out_value
);

  // ==========================================================================
  // Stage 1: eight 16 x 8 products
  // ==========================================================================

  // Every second operand is split into a signed upper and an unsigned lower
  // byte. A mantissa is below 2^15, so its upper byte is positive either way.
  function automatic logic signed [24:0] upper_product(input logic signed [15:0] x,
                                                       input logic signed [7:0]  y);
    return 25'(x) * 25'(y);
  endfunction

  function automatic logic signed [24:0] lower_product(input logic signed [15:0] x,
                                                       input logic [7:0]         y);
    return 25'(x) * $signed({17'd0, y});
  endfunction

  logic [15:0] left  [4];
  logic [15:0] right [4];

  // Rows: ii, qq, iq, qi of the product, or I and Q times the mantissa
  always_comb begin
    if (in_valid) begin
      left[0]  = in_value[31:16];
      right[0] = mantissa;
      left[1]  = in_value[15:0];
      right[1] = mantissa;
      left[2]  = 16'd0;
      right[2] = 16'd0;
      left[3]  = 16'd0;
      right[3] = 16'd0;
    end else begin
      left[0]  = product_a[31:16];
      right[0] = product_b[31:16];
      left[1]  = product_a[15:0];
      right[1] = product_b[15:0];
      left[2]  = product_a[31:16];
      right[2] = product_b[15:0];
      left[3]  = product_a[15:0];
      right[3] = product_b[31:16];
    end
  end

  logic                s1_scale_q;
  logic                s1_product_q;
  logic                s1_conj_q;
  logic signed [24:0]  s1_high_q [4];
  logic signed [24:0]  s1_low_q  [4];
  logic [4:0]          s1_shift_q;
  logic [TAG_BITS-1:0] s1_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_scale_q   <= 1'b0;
      s1_product_q <= 1'b0;
    end else begin
      s1_scale_q   <= in_valid;
      s1_product_q <= product_valid && !in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid || product_valid) begin
      for (int k = 0; k < 4; k++) begin
        s1_high_q[k] <= upper_product(left[k], right[k][15:8]);
        s1_low_q[k]  <= lower_product(left[k], right[k][7:0]);
      end
      s1_conj_q  <= product_conj;
      s1_shift_q <= exponent - 5'd14;
      s1_tag_q   <= in_tag;
    end
  end

  // ==========================================================================
  // Stage 2: sums, with the rounding constant of the scaled store
  // ==========================================================================

  logic signed [33:0] row [4];
  logic signed [33:0] half;
  logic signed [33:0] first_addend;
  logic signed [33:0] second_addend;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row[k] = (34'(s1_high_q[k]) <<< 8) + 34'(s1_low_q[k]);
    end
  end

  assign half = 34'sd1 <<< (s1_shift_q - 5'd1);

  // A conjugated first factor turns qq into an addend and qi into a subtrahend.
  always_comb begin
    if (s1_scale_q) begin
      first_addend  = half;
      second_addend = half;
    end else begin
      first_addend  = s1_conj_q ? row[1] : -row[1];
      second_addend = s1_conj_q ? -row[3] : row[3];
    end
  end

  logic                s2_scale_q;
  logic signed [33:0]  s2_first_q;
  logic signed [33:0]  s2_second_q;
  logic [4:0]          s2_shift_q;
  logic [TAG_BITS-1:0] s2_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_scale_q <= 1'b0;
    end else begin
      s2_scale_q <= s1_scale_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_scale_q || s1_product_q) begin
      s2_first_q  <= row[0] + first_addend;
      s2_second_q <= (s1_scale_q ? row[1] : row[2]) + second_addend;
      s2_shift_q  <= s1_shift_q;
      s2_tag_q    <= s1_tag_q;
    end
  end

  assign product_real = s2_first_q;
  assign product_imag = s2_second_q;

  // ==========================================================================
  // Stage 3: shift and saturation
  // ==========================================================================

  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7FFF;
    end else if (value < -34'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic signed [33:0] shifted_i;
  logic signed [33:0] shifted_q;

  assign shifted_i = s2_first_q >>> s2_shift_q;
  assign shifted_q = s2_second_q >>> s2_shift_q;

  // The unregistered result feeds the pivot's forwarding path.
  assign result_valid = s2_scale_q;
  assign result       = {saturate(shifted_i), saturate(shifted_q)};
  assign result_tag   = s2_tag_q;

  logic [31:0] s3_value_q;

  always_ff @(posedge clk) begin
    if (s2_scale_q) begin
      s3_value_q <= result;
    end
  end

  assign out_value = s3_value_q;

endmodule
