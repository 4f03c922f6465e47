// ============================================================================
// jd_rsqrt.sv: table-interpolated reciprocal square root
// ============================================================================

module jd_rsqrt (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic signed [63:0] dacc,

  output logic               out_valid,
  output logic [15:0]        mantissa,
  output logic [4:0]         exponent,
  output logic               clipped
);

  // ==========================================================================
  // Interpolation table
  // ==========================================================================

  function automatic longint unsigned isqrt(input longint unsigned value);
    longint unsigned root;
    longint unsigned trial;
    root = 0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      trial = root | (64'd1 << bit_index);
      if (trial * trial <= value) begin
        root = trial;
      end
    end
    return root;
  endfunction

  function automatic logic [14:0] table_a(input int index);
    longint unsigned value;
    value = (isqrt((64'd1 << 37) / longint'(index)) + 1) >> 1;
    if (value > 32767) begin
      value = 32767;
    end
    return value[14:0];
  endfunction

  function automatic logic [8:0] table_b(input int index);
    return 9'(table_a(index) - table_a(index + 1));
  endfunction

  // Indexed by the normalized value's top seven bits, which are at least 32.
  // Entries 0 to 31 repeat entry 32 so that the table has 128 entries.
  logic [14:0] base_rom  [128];
  logic [8:0]  slope_rom [128];

  for (genvar entry = 0; entry < 128; entry++) begin : g_rom
    assign base_rom[entry]  = table_a((entry < 32) ? 32 : entry);
    assign slope_rom[entry] = table_b((entry < 32) ? 32 : entry);
  end

  // ==========================================================================
  // Stage 1: clamp and even normalization
  // ==========================================================================

  logic        low;
  logic        high;
  logic [31:0] x0;
  logic [4:0]  pair_count;
  logic [16:0] x_top;

  assign low  = (dacc < 64'sd1);
  assign high = (dacc[63:32] != 32'd0) & ~dacc[63];

  always_comb begin
    if (low) begin
      x0 = 32'd1;
    end else if (high) begin
      x0 = 32'hFFFF_FFFF;
    end else begin
      x0 = dacc[31:0];
    end
  end

  // Number of leading zero pairs, so that the shift keeps the exponent whole.
  always_comb begin
    pair_count = 5'd15;
    for (int pair = 15; pair >= 0; pair--) begin
      if (x0[2*pair+1 -: 2] != 2'b00) begin
        pair_count = 5'(15 - pair);
        break;
      end
    end
  end

  assign x_top = 17'((x0 << {pair_count[3:0], 1'b0}) >> 15);

  logic       s1_valid_q;
  logic [6:0] s1_index_q;
  logic [9:0] s1_fraction_q;
  logic [4:0] s1_exponent_q;
  logic       s1_clipped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_index_q    <= x_top[16:10];
      s1_fraction_q <= x_top[9:0];
      s1_exponent_q <= 5'(30 - pair_count);
      s1_clipped_q  <= low;
    end
  end

  // ==========================================================================
  // Stage 2: table look-up
  // ==========================================================================

  logic        s2_valid_q;
  logic [14:0] s2_base_q;
  logic [8:0]  s2_slope_q;
  logic [9:0]  s2_fraction_q;
  logic [4:0]  s2_exponent_q;
  logic        s2_clipped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid_q) begin
      s2_base_q     <= base_rom[s1_index_q];
      s2_slope_q    <= slope_rom[s1_index_q];
      s2_fraction_q <= s1_fraction_q;
      s2_exponent_q <= s1_exponent_q;
      s2_clipped_q  <= s1_clipped_q;
    end
  end

  // ==========================================================================
  // Stage 3: linear interpolation
  // ==========================================================================

  logic [8:0] step;

  assign step = 9'(({10'd0, s2_slope_q} * {9'd0, s2_fraction_q} + 19'd512) >> 10);

  logic        s3_valid_q;
  logic [14:0] s3_mantissa_q;
  logic [4:0]  s3_exponent_q;
  logic        s3_clipped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      s3_mantissa_q <= s2_base_q - {6'd0, step};
      s3_exponent_q <= s2_exponent_q;
      s3_clipped_q  <= s2_clipped_q;
    end
  end

  assign out_valid = s3_valid_q;
  assign mantissa  = {1'b0, s3_mantissa_q};
  assign exponent  = s3_exponent_q;
  assign clipped   = s3_clipped_q;

endmodule
