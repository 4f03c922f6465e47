// ============================================================================
// jd_response_gen.sv: combined code responses from channel estimates
// ============================================================================

module jd_response_gen (
  input  logic              clk,
  input  logic              rst_n,

  // Control from the sequencer
  input  logic              start,
  input  logic [2:0]        antenna,
  output logic              busy,

  // Configuration
  input  logic [15:0]       cfg_code_en,
  input  logic [15:0][31:0] cfg_chips,
  input  logic [15:0][2:0]  cfg_user,

  // Channel-estimate memories, read port
  output logic              che0_p1_en,
  output logic              che1_p1_en,
  output logic [8:0]        che_p1_addr,
  input  logic [31:0]       che0_p1_rdata,
  input  logic [31:0]       che1_p1_rdata,

  // Response memory, write port through the lane feed
  output logic              resp_p0_en,
  output logic              resp_p0_we,
  output logic [8:0]        resp_p0_addr,
  output logic [31:0]       resp_p0_wdata
);

  // ==========================================================================
  // Code loop and tap reads
  // ==========================================================================

  // Each active code takes a window of 31 cycles. The first 16 cycles read the
  // code's taps, and the sweep over m follows four cycles behind, so tap w of
  // the next code is written just after the sweep of the current code has
  // last used it (m = w + 15).
  function automatic logic [4:0] first_code(input logic [15:0] mask);
    logic [4:0] found;
    found = 5'd16;
    for (int index = 15; index >= 0; index--) begin
      if (mask[index]) begin
        found = 5'(index);
      end
    end
    return found;
  endfunction

  logic        issue_q;
  logic [3:0]  code_q;
  logic [4:0]  count_q;
  logic [2:0]  antenna_q;
  logic [2:0]  user;
  logic [15:0] later_codes;
  logic [4:0]  next_code;
  logic [4:0]  start_code;
  logic        tap_read;

  assign user        = cfg_user[code_q];
  assign later_codes = cfg_code_en & ~((16'd2 << code_q) - 16'd1);
  assign next_code   = first_code(later_codes);
  assign start_code  = first_code(cfg_code_en);
  assign tap_read    = issue_q & (count_q < 5'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
    end else if (start) begin
      issue_q <= (start_code != 5'd16);
    end else if (issue_q && count_q == 5'd30) begin
      issue_q <= (next_code != 5'd16);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      code_q    <= start_code[3:0];
      count_q   <= 5'd0;
      antenna_q <= antenna;
    end else if (issue_q) begin
      if (count_q == 5'd30) begin
        code_q  <= next_code[3:0];
        count_q <= 5'd0;
      end else begin
        count_q <= count_q + 5'd1;
      end
    end
  end

  assign che0_p1_en  = tap_read & ~user[2];
  assign che1_p1_en  = tap_read & user[2];
  assign che_p1_addr = {user[1:0], antenna_q, count_q[3:0]};

  // ==========================================================================
  // Delay to the sweep
  // ==========================================================================

  logic [3:1]       valid_d;
  logic [3:1][3:0]  code_d;
  logic [3:1][4:0]  chip_d;
  logic [3:1]       upper_bank_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d <= '0;
    end else begin
      valid_d <= {valid_d[2:1], issue_q};
    end
  end

  always_ff @(posedge clk) begin
    code_d       <= {code_d[2:1], code_q};
    chip_d       <= {chip_d[2:1], count_q};
    upper_bank_d <= {upper_bank_d[2:1], user[2]};
  end

  // ==========================================================================
  // Tap and chip registers
  // ==========================================================================

  logic [15:0][31:0] tap_word_q;
  logic [31:0]       chips_q;
  logic [15:0]       chip_valid_q;
  logic [15:0][1:0]  chip_q;

  always_ff @(posedge clk) begin
    if (valid_d[3] && chip_d[3] < 5'd16) begin
      tap_word_q[chip_d[3][3:0]] <= upper_bank_d[3] ? che1_p1_rdata : che0_p1_rdata;
    end
  end

  // chips_q holds the code's chip word shifted to chip m of the item in the
  // third delay stage.
  always_ff @(posedge clk) begin
    if (valid_d[2]) begin
      if (chip_d[2] == 5'd0) begin
        chips_q <= cfg_chips[code_d[2]];
      end else begin
        chips_q <= chips_q >> 2;
      end
    end
  end

  // At the sweep of chip m, entry w holds chip m - w of the code.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid_q <= '0;
    end else if (valid_d[3]) begin
      chip_valid_q[0] <= (chip_d[3] < 5'd16);
      for (int w = 1; w < 16; w++) begin
        chip_valid_q[w] <= (chip_d[3] != 5'd0) & chip_valid_q[w-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_d[3]) begin
      chip_q[0] <= chips_q[1:0];
      for (int w = 1; w < 16; w++) begin
        chip_q[w] <= chip_q[w-1];
      end
    end
  end

  logic       sweep_q;
  logic [3:0] sweep_code_q;
  logic [4:0] sweep_chip_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= 1'b0;
    end else begin
      sweep_q <= valid_d[3];
    end
  end

  always_ff @(posedge clk) begin
    sweep_code_q <= code_d[3];
    sweep_chip_q <= chip_d[3];
  end

  // ==========================================================================
  // Rotated taps, sums of four
  // ==========================================================================

  // Chip +1 keeps (I, Q), +j gives (-Q, I), -1 gives (-I, -Q), -j gives (Q, -I).
  // A negated term is inverted here, and the count of negated terms is added
  // later in place of the +1 of each.
  logic [15:0][16:0] term_re;
  logic [15:0][16:0] term_im;
  logic [15:0]       negate_re;
  logic [15:0]       negate_im;

  logic [15:0][16:0] tap_re;
  logic [15:0][16:0] tap_im;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      tap_re[w]    = {tap_word_q[w][31], tap_word_q[w][31:16]};
      tap_im[w]    = {tap_word_q[w][15], tap_word_q[w][15:0]};
      negate_re[w] = chip_valid_q[w] & (chip_q[w][0] ^ chip_q[w][1]);
      negate_im[w] = chip_valid_q[w] & chip_q[w][1];
      if (!chip_valid_q[w]) begin
        term_re[w] = '0;
        term_im[w] = '0;
      end else if (chip_q[w][0]) begin
        term_re[w] = tap_im[w] ^ {17{negate_re[w]}};
        term_im[w] = tap_re[w] ^ {17{negate_im[w]}};
      end else begin
        term_re[w] = tap_re[w] ^ {17{negate_re[w]}};
        term_im[w] = tap_im[w] ^ {17{negate_im[w]}};
      end
    end
  end

  function automatic logic [18:0] sum_four(input logic [16:0] a,
                                           input logic [16:0] b,
                                           input logic [16:0] c,
                                           input logic [16:0] d);
    logic signed [18:0] a_wide;
    logic signed [18:0] b_wide;
    logic signed [18:0] c_wide;
    logic signed [18:0] d_wide;
    a_wide = {{2{a[16]}}, a};
    b_wide = {{2{b[16]}}, b};
    c_wide = {{2{c[16]}}, c};
    d_wide = {{2{d[16]}}, d};
    return a_wide + b_wide + c_wide + d_wide;
  endfunction

  function automatic logic [4:0] count_set(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int index = 0; index < 16; index++) begin
      total = total + 5'(bits[index]);
    end
    return total;
  endfunction

  // The sum registers load in every cycle, and the valid bits qualify them.
  logic             partial_valid_q;
  logic [3:0][18:0] partial_re_q;
  logic [3:0][18:0] partial_im_q;
  logic [4:0]       negated_re_q;
  logic [4:0]       negated_im_q;
  logic [3:0]       partial_code_q;
  logic [4:0]       partial_chip_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= sweep_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      partial_re_q[group] <= sum_four(term_re[4*group], term_re[4*group+1],
                                      term_re[4*group+2], term_re[4*group+3]);
      partial_im_q[group] <= sum_four(term_im[4*group], term_im[4*group+1],
                                      term_im[4*group+2], term_im[4*group+3]);
    end
    negated_re_q   <= count_set(negate_re);
    negated_im_q   <= count_set(negate_im);
    partial_code_q <= sweep_code_q;
    partial_chip_q <= sweep_chip_q;
  end

  // ==========================================================================
  // Full sum
  // ==========================================================================

  function automatic logic signed [20:0] sum_partials(input logic [3:0][18:0] partial,
                                                      input logic [4:0]       negated);
    logic signed [20:0] total;
    total = 21'(signed'({1'b0, negated}));
    for (int group = 0; group < 4; group++) begin
      total = total + 21'(signed'(partial[group]));
    end
    return total;
  endfunction

  logic               sum_valid_q;
  logic signed [20:0] sum_re_q;
  logic signed [20:0] sum_im_q;
  logic [3:0]         sum_code_q;
  logic [4:0]         sum_chip_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= partial_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_re_q   <= sum_partials(partial_re_q, negated_re_q);
    sum_im_q   <= sum_partials(partial_im_q, negated_im_q);
    sum_code_q <= partial_code_q;
    sum_chip_q <= partial_chip_q;
  end

  // ==========================================================================
  // Round, saturate, write
  // ==========================================================================

  function automatic logic [15:0] round_saturate(input logic signed [20:0] value);
    logic signed [20:0] rounded;
    rounded = (value + 21'sd2) >>> 2;
    if (rounded > 21'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -21'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_p0_en <= 1'b0;
    end else begin
      resp_p0_en <= sum_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    resp_p0_addr  <= {sum_code_q, sum_chip_q};
    resp_p0_wdata <= {round_saturate(sum_re_q), round_saturate(sum_im_q)};
  end

  assign resp_p0_we = resp_p0_en;

  assign busy = issue_q | (|valid_d) | sweep_q | partial_valid_q | sum_valid_q | resp_p0_en;

endmodule
