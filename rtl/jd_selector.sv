// ============================================================================
// jd_selector.sv: stage loop, ranking, cancellation and symbol feed
// ============================================================================

module jd_selector #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   clk_en,

  // Data field control from the sequencer
  input  logic                   be_start,
  output logic                   be_done,

  // Configuration
  input  logic [3:0]             cfg_c,
  input  logic [15:0]            cfg_code_en,
  input  logic [4:0]             cfg_s_z,

  // Status and events
  output logic [1:0]             stage,
  output logic                   ev_pivot_clip,

  // Pivot unit
  output logic                   pivot_start,
  output logic [15:0]            pivot_codes,
  input  logic                   pivot_done,
  input  logic                   pivot_clip,

  // Lanes, through the lane feed
  output logic                   own,
  output logic                   lane_op_valid,
  output logic [LANES-1:0][31:0] lane_op_a,
  output logic [LANES-1:0][31:0] lane_op_b,
  output logic                   lane_op_conj_a,
  output logic                   lane_op_conj_b,
  output logic                   lane_op_neg,
  output logic                   lane_op_clear,
  output logic [1:0]             lane_op_acc,
  output logic                   lane_rd_valid,
  output logic [1:0]             lane_rd_acc,
  output logic [4:0]             lane_rd_shift,
  output logic                   lane_rd_wide,
  input  logic [LANES-1:0][63:0] lane_rd_data,

  // Shared memories, through the lane feed
  output logic                   resp_p0_en,
  output logic                   resp_p0_we,
  output logic [8:0]             resp_p0_addr,
  output logic [31:0]            resp_p0_wdata,
  output logic                   resp_p1_en,
  output logic [8:0]             resp_p1_addr,
  input  logic [31:0]            resp_p1_rdata,
  output logic                   mf_i_p0_en,
  output logic                   mf_i_p0_we,
  output logic [8:0]             mf_i_p0_addr,
  output logic [31:0]            mf_i_p0_wdata,
  output logic                   mf_i_p1_en,
  output logic [8:0]             mf_i_p1_addr,
  input  logic [31:0]            mf_i_p1_rdata,
  output logic                   mf_q_p0_en,
  output logic                   mf_q_p0_we,
  output logic [8:0]             mf_q_p0_addr,
  output logic [31:0]            mf_q_p0_wdata,
  output logic                   mf_q_p1_en,
  output logic [8:0]             mf_q_p1_addr,
  input  logic [31:0]            mf_q_p1_rdata,
  output logic                   corr_p0_en,
  output logic                   corr_p0_we,
  output logic [8:0]             corr_p0_addr,
  output logic [31:0]            corr_p0_wdata,
  output logic                   corr_p1_en,
  output logic [8:0]             corr_p1_addr,
  input  logic [31:0]            corr_p1_rdata,

  // Symbol output
  output logic                   sym_valid,
  input  logic                   sym_ready,
  output logic [15:0]            sym_i,
  output logic [15:0]            sym_q,
  output logic [3:0]             sym_code
);

  localparam int SYMBOLS = 22;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic logic [15:0] saturate16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7FFF;
    end else if (value < -34'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // sat16(rnd(value, shift))
  function automatic logic [15:0] reduce(input logic signed [31:0] value,
                                         input logic [4:0]         shift);
    logic signed [33:0] rounded;
    if (shift == 5'd0) begin
      rounded = 34'(value);
    end else begin
      rounded = (34'(value) + (34'sd1 <<< (shift - 5'd1))) >>> shift;
    end
    return saturate16(rounded);
  endfunction

  // 256 t + the eight bits below the leading one, t = floor(log2 x)
  function automatic logic [13:0] log_estimate(input logic [37:0] value);
    logic [5:0] top;
    logic [7:0] fraction;
    top = 6'd0;
    for (int b = 0; b < 38; b++) begin
      if (value[b]) begin
        top = 6'(b);
      end
    end
    fraction = 8'((value << (6'd37 - top)) >> 29);
    if (value == 38'd0) begin
      return 14'd0;
    end
    return {top, fraction};
  endfunction

  function automatic logic [8:0] t0_word(input logic [3:0] i, input logic [3:0] j);
    logic [8:0] wide_i;
    wide_i = 9'(i);
    return (wide_i << 4) + 9'(j) - ((wide_i * (wide_i + 9'd1)) >> 1);
  endfunction

  function automatic logic [8:0] t1_word(input logic [3:0] i, input logic [3:0] j);
    return 9'd136 + {1'b0, i, 4'd0} + 9'(j);
  endfunction

  // ==========================================================================
  // Stage loop
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    LIST   = 3'd1,
    SOLVE  = 3'd2,
    STATS  = 3'd3,
    RANK   = 3'd4,
    SEND   = 3'd5,
    CANCEL = 3'd6,
    CLOSE  = 3'd7
  } state_t;

  state_t      state_q;
  logic [1:0]  stage_q;
  logic [15:0] system_q;
  logic [15:0] picked_codes_q;
  logic [3:0]  code_of [16];
  logic [4:0]  order_q;
  logic [4:0]  scan_q;
  logic        start_q;
  logic        stats_done;
  logic        rank_done;
  logic        send_done;
  logic        cancel_done;
  logic        close_done;
  logic [3:0]  picks;
  logic [15:0] remaining;
  logic [2:0]  queue_count_q;

  logic [4:0]  list_count;

  assign list_count = (scan_q == 5'd0) ? 5'd0 : order_q;
  assign picks      = (5'(cfg_c) < order_q) ? cfg_c : 4'(order_q);
  assign remaining = system_q & ~picked_codes_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      stage_q <= 2'd0;
      start_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (be_start) begin
            state_q <= LIST;
            stage_q <= 2'd0;
          end
        end
        LIST: begin
          if (scan_q == 5'd16) begin
            if (order_q == 5'd0) begin
              state_q <= CLOSE;
            end else begin
              state_q <= SOLVE;
              start_q <= 1'b1;
            end
          end
        end
        SOLVE: if (pivot_done) state_q <= (stage_q == 2'd2) ? SEND : STATS;
        STATS: if (stats_done) state_q <= RANK;
        RANK:  if (rank_done) state_q <= SEND;
        SEND: begin
          if (send_done) begin
            if (stage_q == 2'd2 || remaining == 16'd0) begin
              state_q <= CLOSE;
            end else begin
              state_q <= CANCEL;
            end
          end
        end
        CANCEL: begin
          if (cancel_done) begin
            state_q <= LIST;
            stage_q <= stage_q + 2'd1;
          end
        end
        default: if (close_done) state_q <= IDLE;
      endcase
    end
  end

  // The system of a stage: the active codes, then what the stage left
  always_ff @(posedge clk) begin
    if (state_q == IDLE && be_start) begin
      system_q <= cfg_code_en;
    end else if (state_q == CANCEL && cancel_done) begin
      system_q <= remaining;
    end
    if (state_q != LIST) begin
      scan_q <= 5'd0;
    end else if (scan_q != 5'd16) begin
      if (system_q[scan_q[3:0]]) begin
        code_of[list_count[3:0]] <= scan_q[3:0];
      end
      order_q <= list_count + 5'(system_q[scan_q[3:0]]);
      scan_q  <= scan_q + 5'd1;
    end
  end

  assign pivot_start   = start_q;
  assign pivot_codes   = system_q;
  assign stage         = stage_q;
  assign ev_pivot_clip = pivot_clip;
  assign own           = (state_q == STATS) || (state_q == SEND) || (state_q == CANCEL);
  // The clock also runs while symbols wait in the queue, which can outlast
  // the stage that sent them.
  assign clk_en        = be_start || pivot_done || start_q || (queue_count_q != 3'd0) ||
                         (state_q != IDLE && state_q != SOLVE);

  // ==========================================================================
  // Statistics: a pass over d' in u_resp, one word a cycle
  // ==========================================================================

  logic [3:0]  st_position_q;
  logic [4:0]  st_symbol_q;
  logic        st_issuing_q;
  logic        st_read;

  assign st_read = (state_q == STATS) && st_issuing_q;

  always_ff @(posedge clk) begin
    if (state_q != STATS) begin
      st_position_q <= 4'd0;
      st_symbol_q   <= 5'd0;
      st_issuing_q  <= (state_q == SOLVE);
    end else if (st_read) begin
      if (st_symbol_q == 5'(SYMBOLS - 1)) begin
        st_symbol_q   <= 5'd0;
        st_position_q <= st_position_q + 4'd1;
        if (5'(st_position_q) + 5'd1 == order_q) begin
          st_issuing_q <= 1'b0;
        end
      end else begin
        st_symbol_q <= st_symbol_q + 5'd1;
      end
    end
  end

  // Word arrival, four cycles after the read is decided
  logic [3:0] st_valid_q;
  logic [3:0] st_first_q;
  logic [3:0] st_last_q;
  logic [3:0] st_pos_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid_q <= 4'd0;
    end else begin
      st_valid_q <= {st_valid_q[2:0], st_read};
    end
  end

  always_ff @(posedge clk) begin
    st_first_q  <= {st_first_q[2:0], st_symbol_q == 5'd0};
    st_last_q   <= {st_last_q[2:0], st_symbol_q == 5'(SYMBOLS - 1)};
    st_pos_q[0] <= st_position_q;
    for (int k = 1; k < 4; k++) begin
      st_pos_q[k] <= st_pos_q[k-1];
    end
  end

  // Squares of the magnitudes in two stages, split on the upper byte
  logic               sq_valid_q;
  logic               sq_first_q;
  logic               sq_last_q;
  logic [3:0]         sq_pos_q;
  logic [16:0]        sq_abs_q;
  logic [23:0]        sq_i_high_q;
  logic [23:0]        sq_i_low_q;
  logic [23:0]        sq_q_high_q;
  logic [23:0]        sq_q_low_q;
  logic [15:0]        word_i;
  logic [15:0]        word_q;
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;

  assign word_i      = resp_p1_rdata[31:16];
  assign word_q      = resp_p1_rdata[15:0];
  assign magnitude_i = word_i[15] ? 16'(-word_i) : word_i;
  assign magnitude_q = word_q[15] ? 16'(-word_q) : word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_valid_q <= 1'b0;
    end else begin
      sq_valid_q <= st_valid_q[3];
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid_q[3]) begin
      sq_first_q  <= st_first_q[3];
      sq_last_q   <= st_last_q[3];
      sq_pos_q    <= st_pos_q[3];
      sq_abs_q    <= 17'(magnitude_i) + 17'(magnitude_q);
      sq_i_high_q <= 24'(magnitude_i) * 24'(magnitude_i[15:8]);
      sq_i_low_q  <= 24'(magnitude_i) * 24'(magnitude_i[7:0]);
      sq_q_high_q <= 24'(magnitude_q) * 24'(magnitude_q[15:8]);
      sq_q_low_q  <= 24'(magnitude_q) * 24'(magnitude_q[7:0]);
    end
  end

  logic [37:0] power;
  logic [20:0] sum1_q;
  logic [37:0] sum2_q;
  logic        sums_done_q;
  logic [3:0]  sums_pos_q;

  assign power = (38'(sq_i_high_q) << 8) + 38'(sq_i_low_q)
               + (38'(sq_q_high_q) << 8) + 38'(sq_q_low_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_done_q <= 1'b0;
    end else begin
      sums_done_q <= sq_valid_q && sq_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sq_valid_q) begin
      sum1_q     <= (sq_first_q ? 21'd0 : sum1_q) + 21'(sq_abs_q);
      sum2_q     <= (sq_first_q ? 38'd0 : sum2_q) + power;
      sums_pos_q <= sq_pos_q;
    end
  end

  // Key and amplitude of a position
  logic [13:0] log_s1_q;
  logic [13:0] log_s2_q;
  logic [15:0] amplitude_next_q;
  logic        key_valid_q;
  logic [3:0]  key_pos_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid_q <= 1'b0;
    end else begin
      key_valid_q <= sums_done_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_done_q) begin
      log_s1_q         <= log_estimate(38'(sum1_q));
      log_s2_q         <= log_estimate(sum2_q);
      amplitude_next_q <= 16'((32'(sum1_q) * 32'd1489 + 32'd32768) >> 16);
      key_pos_q        <= sums_pos_q;
    end
  end

  assign stats_done = (state_q == STATS) && !st_issuing_q && key_valid_q &&
                      (5'(key_pos_q) + 5'd1 == order_q);

  // ==========================================================================
  // Ranking: a list of the strongest positions, kept as the keys arrive
  // ==========================================================================

  // Positions arrive in ascending order and a new one goes behind every
  // entry with an equal or larger key, so equal keys go to the lower code.
  logic signed [15:0] new_key;
  logic               rk_valid_q [8];
  logic signed [15:0] rk_key_q   [8];
  logic [3:0]         rank_of    [8];
  logic [15:0]        rk_amplitude_q [8];
  logic [7:0]         rk_ahead;
  logic [15:0]        picked_q;

  assign new_key = $signed({1'b0, log_s1_q, 1'b0}) - $signed({2'b0, log_s2_q});

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rk_ahead[k] = rk_valid_q[k] && (rk_key_q[k] >= new_key);
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == LIST) begin
      for (int k = 0; k < 8; k++) begin
        rk_valid_q[k] <= 1'b0;
      end
    end else if (key_valid_q && state_q == STATS) begin
      for (int k = 0; k < 8; k++) begin
        if (4'(k) < picks && !rk_ahead[k]) begin
          if (k == 0 || rk_ahead[k-1]) begin
            rk_valid_q[k]     <= 1'b1;
            rk_key_q[k]       <= new_key;
            rank_of[k]        <= key_pos_q;
            rk_amplitude_q[k] <= amplitude_next_q;
          end else begin
            rk_valid_q[k]     <= rk_valid_q[k-1];
            rk_key_q[k]       <= rk_key_q[k-1];
            rank_of[k]        <= rank_of[k-1];
            rk_amplitude_q[k] <= rk_amplitude_q[k-1];
          end
        end
      end
    end
  end

  // The picks and their codes, marked once the list is complete
  always_ff @(posedge clk) begin
    if (state_q == LIST) begin
      picked_q       <= 16'd0;
      picked_codes_q <= 16'd0;
    end else if (state_q == RANK) begin
      for (int k = 0; k < 8; k++) begin
        if (rk_valid_q[k]) begin
          picked_q[rank_of[k]]          <= 1'b1;
          picked_codes_q[code_of[rank_of[k]]] <= 1'b1;
        end
      end
    end
  end

  assign rank_done = (state_q == RANK);

  // ==========================================================================
  // Symbols: picked codes in rank order, or the rest in code order
  // ==========================================================================

  localparam int QUEUE = 6;

  logic [3:0]  sd_item_q;
  logic [4:0]  sd_symbol_q;
  logic        sd_issuing_q;
  logic [3:0]  sd_items;
  logic [3:0]  sd_position;
  logic        sd_read;
  logic [2:0]  in_flight;
  logic        queue_push;
  logic        queue_pop;

  assign sd_items    = (stage_q == 2'd2) ? 4'(order_q) : picks;
  assign sd_position = (stage_q == 2'd2) ? sd_item_q : rank_of[sd_item_q[2:0]];

  logic [3:0] sd_valid_q;
  logic [3:0] sd_code_q [4];
  logic [2:0] sd_rank_q [4];
  logic [4:0] sd_n_q    [4];

  assign in_flight = 3'(sd_valid_q[0]) + 3'(sd_valid_q[1]) + 3'(sd_valid_q[2]) + 3'(sd_valid_q[3]);
  assign sd_read   = (state_q == SEND) && sd_issuing_q && (queue_count_q + in_flight < 3'(QUEUE));

  always_ff @(posedge clk) begin
    if (state_q != SEND) begin
      sd_item_q    <= 4'd0;
      sd_symbol_q  <= 5'd0;
      sd_issuing_q <= (state_q == RANK) || (state_q == SOLVE);
    end else if (sd_read) begin
      if (sd_symbol_q == 5'(SYMBOLS - 1)) begin
        sd_symbol_q <= 5'd0;
        sd_item_q   <= sd_item_q + 4'd1;
        if (sd_item_q + 4'd1 == sd_items) begin
          sd_issuing_q <= 1'b0;
        end
      end else begin
        sd_symbol_q <= sd_symbol_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sd_valid_q <= 4'd0;
    end else begin
      sd_valid_q <= {sd_valid_q[2:0], sd_read};
    end
  end

  always_ff @(posedge clk) begin
    sd_code_q[0] <= code_of[sd_position];
    sd_rank_q[0] <= sd_item_q[2:0];
    sd_n_q[0]    <= sd_symbol_q;
    for (int k = 1; k < 4; k++) begin
      sd_code_q[k] <= sd_code_q[k-1];
      sd_rank_q[k] <= sd_rank_q[k-1];
      sd_n_q[k]    <= sd_n_q[k-1];
    end
  end

  assign send_done = (state_q == SEND) && !sd_issuing_q && (sd_valid_q == 4'd0);

  // Signs of the picked codes' symbols, for the decisions. Word (k, h) of
  // spare u_resp words holds the signs of symbols 4h-1 to 4h+4 of pick k,
  // which are all that the ops of symbol group h read.
  localparam logic [8:0] SIGN_BASE = 9'd384;

  logic [9:0]  sign_window_q;
  logic [11:0] sign_window;
  logic        sign_write;
  logic [8:0]  sign_word;
  logic [11:0] sign_bits;
  logic [4:0]  arrive_n;

  assign arrive_n    = sd_n_q[3];
  assign sign_window = {resp_p1_rdata[15], resp_p1_rdata[31], sign_window_q};
  assign sign_write  = sd_valid_q[3] && (stage_q != 2'd2) &&
                       ((arrive_n[1:0] == 2'd0 && arrive_n != 5'd0) || arrive_n == 5'(SYMBOLS - 1));
  assign sign_word   = SIGN_BASE + {3'd0, sd_rank_q[3], 3'd0} +
                       ((arrive_n == 5'(SYMBOLS - 1)) ? 9'd5 : 9'(arrive_n[4:2] - 3'd1));
  assign sign_bits   = (arrive_n == 5'(SYMBOLS - 1)) ? (sign_window >> 6) : sign_window;

  always_ff @(posedge clk) begin
    if (sd_valid_q[3]) begin
      sign_window_q <= sign_window[11:2];
    end
  end

  // Output queue
  logic [35:0] queue_q [QUEUE];
  logic [2:0]  queue_head_q;
  logic [2:0]  queue_tail_q;

  assign queue_push = sd_valid_q[3];
  assign queue_pop  = (queue_count_q != 3'd0) && sym_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= 3'd0;
      queue_head_q  <= 3'd0;
      queue_tail_q  <= 3'd0;
    end else begin
      queue_count_q <= queue_count_q + 3'(queue_push) - 3'(queue_pop);
      if (queue_push) begin
        queue_tail_q <= (queue_tail_q == 3'(QUEUE - 1)) ? 3'd0 : queue_tail_q + 3'd1;
      end
      if (queue_pop) begin
        queue_head_q <= (queue_head_q == 3'(QUEUE - 1)) ? 3'd0 : queue_head_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_q[queue_tail_q] <= {sd_code_q[3], resp_p1_rdata};
    end
  end

  logic [35:0] queue_head;

  always_comb begin
    queue_head = queue_q[0];
    for (int e = 1; e < QUEUE; e++) begin
      if (queue_head_q == 3'(e)) begin
        queue_head = queue_q[e];
      end
    end
  end

  assign sym_valid = (queue_count_q != 3'd0);
  assign sym_code  = queue_head[35:32];
  assign sym_i     = queue_head[31:16];
  assign sym_q     = queue_head[15:0];

  assign close_done = (state_q == CLOSE) && (queue_count_q == 3'd0);
  assign be_done    = close_done;

  // ==========================================================================
  // Cancellation: jobs of four symbols of one remaining code
  // ==========================================================================

  // Lane l of job (r, h) takes symbol n = 4h + l of remaining position r.
  // Each picked code adds three ops: T0 with v(n), conj T1 with v(n-1) and
  // T1 with v(n+1), the coefficient broadcast from u_corr.

  logic [3:0] cj_position_q;
  logic [2:0] cj_group_q;
  logic [2:0] cj_pick_q;
  logic [1:0] cj_term_q;
  logic       cj_first_q;
  logic [1:0] cj_acc_q;
  logic       cj_active_q;
  logic [3:0] cj_acc_busy_q;
  logic       cj_rq_full;
  logic       cj_select;
  logic       cj_job_end;
  logic       cj_skip;

  assign cj_skip   = cj_active_q && (picked_q[cj_position_q] || 5'(cj_position_q) >= order_q);
  assign cj_select = (state_q == CANCEL) && cj_active_q && !cj_skip && !cj_rq_full &&
                     !(cj_first_q && cj_acc_busy_q[cj_acc_q]);
  assign cj_job_end = cj_select && (cj_term_q == 2'd2) && (4'(cj_pick_q) + 4'd1 == picks);

  always_ff @(posedge clk) begin
    if (state_q != CANCEL) begin
      cj_position_q <= 4'd0;
      cj_group_q    <= 3'd0;
      cj_pick_q     <= 3'd0;
      cj_term_q     <= 2'd0;
      cj_first_q    <= 1'b1;
      cj_acc_q      <= 2'd0;
      cj_active_q   <= 1'b1;
    end else if (cj_skip) begin
      if (5'(cj_position_q) + 5'd1 >= order_q) begin
        cj_active_q <= 1'b0;
      end
      cj_position_q <= cj_position_q + 4'd1;
    end else if (cj_select) begin
      cj_first_q <= 1'b0;
      if (cj_term_q != 2'd2) begin
        cj_term_q <= cj_term_q + 2'd1;
      end else begin
        cj_term_q <= 2'd0;
        if (4'(cj_pick_q) + 4'd1 != picks) begin
          cj_pick_q <= cj_pick_q + 3'd1;
        end else begin
          cj_pick_q  <= 3'd0;
          cj_first_q <= 1'b1;
          cj_acc_q   <= cj_acc_q + 2'd1;
          if (cj_group_q != 3'd5) begin
            cj_group_q <= cj_group_q + 3'd1;
          end else begin
            cj_group_q <= 3'd0;
            if (5'(cj_position_q) + 5'd1 >= order_q) begin
              cj_active_q <= 1'b0;
            end
            cj_position_q <= cj_position_q + 4'd1;
          end
        end
      end
    end
  end

  // Coefficient of the selected op
  logic [3:0] cj_code_i;
  logic [3:0] cj_code_j;
  logic [8:0] cj_word;
  logic       cj_conj;

  assign cj_code_i = code_of[cj_position_q];
  assign cj_code_j = code_of[rank_of[cj_pick_q]];

  always_comb begin
    case (cj_term_q)
      2'd0: begin
        cj_word = (cj_code_i <= cj_code_j) ? t0_word(cj_code_i, cj_code_j)
                                           : t0_word(cj_code_j, cj_code_i);
        cj_conj = (cj_code_i > cj_code_j);
      end
      2'd1: begin
        cj_word = t1_word(cj_code_j, cj_code_i);
        cj_conj = 1'b1;
      end
      default: begin
        cj_word = t1_word(cj_code_i, cj_code_j);
        cj_conj = 1'b0;
      end
    endcase
  end

  // Op pipeline: coefficient read, then the decisions of four symbols
  logic [3:0] op_valid_pipe_q;
  logic [2:0] op_pick_q  [4];
  logic [1:0] op_term_q  [4];
  logic [2:0] op_group_q [4];
  logic       op_conj_q  [4];
  logic       op_first_q [4];
  logic [1:0] op_acc_q   [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_pipe_q <= 4'd0;
    end else begin
      op_valid_pipe_q <= {op_valid_pipe_q[2:0], cj_select};
    end
  end

  always_ff @(posedge clk) begin
    op_pick_q[0]  <= cj_pick_q;
    op_term_q[0]  <= cj_term_q;
    op_group_q[0] <= cj_group_q;
    op_conj_q[0]  <= cj_conj;
    op_first_q[0] <= cj_first_q;
    op_acc_q[0]   <= cj_acc_q;
    for (int k = 1; k < 4; k++) begin
      op_pick_q[k]  <= op_pick_q[k-1];
      op_term_q[k]  <= op_term_q[k-1];
      op_group_q[k] <= op_group_q[k-1];
      op_conj_q[k]  <= op_conj_q[k-1];
      op_first_q[k] <= op_first_q[k-1];
      op_acc_q[k]   <= op_acc_q[k-1];
    end
  end

  // Decision v(n) of a picked code, zero outside the field
  logic [15:0] op_amplitude;
  logic [2:0]  op_pick;
  logic [15:0] op_signs;

  assign op_pick      = op_pick_q[3];
  assign op_amplitude = rk_amplitude_q[op_pick];
  assign op_signs     = {4'd0, resp_p1_rdata[11:0]};

  logic [LANES-1:0][31:0] decision;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] place;
      logic [5:0] n;
      place = 3'(l + 1) + ((op_term_q[3] == 2'd1) ? 3'd7 : (op_term_q[3] == 2'd2) ? 3'd1 : 3'd0);
      n     = 6'({op_group_q[3], 2'b00}) + 6'(place) - 6'd1;
      decision[l] = 32'd0;
      if (l < 4 && (5'({op_group_q[3], 2'b00}) + 5'(l)) < 5'(SYMBOLS) && n < 6'(SYMBOLS)) begin
        decision[l] = {op_signs[2 * place] ? 16'(-op_amplitude) : op_amplitude,
                       op_signs[2 * place + 1] ? 16'(-op_amplitude) : op_amplitude};
      end
    end
  end

  logic                   op_valid_q;
  logic [LANES-1:0][31:0] op_a_q;
  logic [31:0]            op_b_q;
  logic                   op_conj_b_q;
  logic                   op_clear_q;
  logic [1:0]             op_acc_out_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid_pipe_q[3];
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid_pipe_q[3]) begin
      op_a_q       <= decision;
      op_b_q       <= corr_p1_rdata;
      op_conj_b_q  <= op_conj_q[3];
      op_clear_q   <= op_first_q[3];
      op_acc_out_q <= op_acc_q[3];
    end
  end

  assign lane_op_valid  = op_valid_q;
  assign lane_op_a      = op_a_q;
  assign lane_op_b      = {LANES{op_b_q}};
  assign lane_op_conj_a = 1'b0;
  assign lane_op_conj_b = op_conj_b_q;
  assign lane_op_neg    = 1'b0;
  assign lane_op_clear  = op_clear_q;
  assign lane_op_acc    = op_acc_out_q;

  // Reads of finished jobs, at least four cycles apart
  logic [3:0] rq_code_q  [4];
  logic [2:0] rq_group_q [4];
  logic [1:0] rq_acc_q   [4];
  logic [2:0] rq_wait_q  [4];
  logic [1:0] rq_head_q;
  logic [1:0] rq_tail_q;
  logic [2:0] rq_count_q;
  logic       rq_pop;
  logic [2:0] rd_gap_q;

  assign cj_rq_full = (rq_count_q == 3'd4);
  assign rq_pop     = (rq_count_q != 3'd0) && (rq_wait_q[rq_head_q] == 3'd0) && (rd_gap_q >= 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_head_q     <= 2'd0;
      rq_tail_q     <= 2'd0;
      rq_count_q    <= 3'd0;
      cj_acc_busy_q <= 4'd0;
      rd_gap_q      <= 3'd7;
    end else begin
      if (cj_job_end) begin
        rq_tail_q <= rq_tail_q + 2'd1;
      end
      if (rq_pop) begin
        rq_head_q <= rq_head_q + 2'd1;
      end
      rq_count_q <= rq_count_q + 3'(cj_job_end) - 3'(rq_pop);
      for (int a = 0; a < 4; a++) begin
        if (cj_select && cj_first_q && cj_acc_q == 2'(a)) begin
          cj_acc_busy_q[a] <= 1'b1;
        end else if (rq_pop && rq_acc_q[rq_head_q] == 2'(a)) begin
          cj_acc_busy_q[a] <= 1'b0;
        end
      end
      if (rq_pop) begin
        rd_gap_q <= 3'd1;
      end else if (rd_gap_q != 3'd7) begin
        rd_gap_q <= rd_gap_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (cj_job_end && rq_tail_q == 2'(e)) begin
        rq_code_q[e]  <= cj_code_i;
        rq_group_q[e] <= cj_group_q;
        rq_acc_q[e]   <= cj_acc_q;
        rq_wait_q[e]  <= 3'd4;
      end else if (rq_wait_q[e] != 3'd0) begin
        rq_wait_q[e] <= rq_wait_q[e] - 3'd1;
      end
    end
  end

  logic       rd_valid_q;
  logic [1:0] rd_acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rq_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_pop) begin
      rd_acc_q <= rq_acc_q[rq_head_q];
    end
  end

  assign lane_rd_valid = rd_valid_q;
  assign lane_rd_acc   = rd_acc_q;
  assign lane_rd_shift = 5'd14;
  assign lane_rd_wide  = 1'b0;

  // Update of Y: lane l of a read is finished 7 + l cycles after it
  localparam int EL_SLOTS = 10;

  // Packed for the same reason as the pivot's flags
  logic [EL_SLOTS-1:0] el_valid_q;
  logic [1:0]          el_lane_q   [EL_SLOTS];
  logic [1:0]          el_tag_q    [EL_SLOTS];
  logic [3:0]          fin_code_q  [4];
  logic [2:0]          fin_group_q [4];
  logic [1:0]          fin_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fin_tag_q <= 2'd0;
      for (int k = 0; k < EL_SLOTS; k++) begin
        el_valid_q[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < EL_SLOTS - 1; k++) begin
        el_valid_q[k] <= el_valid_q[k+1];
      end
      el_valid_q[EL_SLOTS-1] <= 1'b0;
      if (rq_pop) begin
        fin_tag_q <= fin_tag_q + 2'd1;
        for (int l = 0; l < 4; l++) begin
          el_valid_q[6 + l] <= (5'(rq_group_q[rq_head_q]) * 5'd4 + 5'(l)) < 5'd22;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < EL_SLOTS - 1; k++) begin
      el_lane_q[k] <= el_lane_q[k+1];
      el_tag_q[k]  <= el_tag_q[k+1];
    end
    if (rq_pop) begin
      fin_code_q[fin_tag_q]  <= rq_code_q[rq_head_q];
      fin_group_q[fin_tag_q] <= rq_group_q[rq_head_q];
      for (int l = 0; l < 4; l++) begin
        el_lane_q[6 + l] <= 2'(l);
        el_tag_q[6 + l]  <= fin_tag_q;
      end
    end
  end

  logic [8:0] ahead_word;
  logic [8:0] now_word;

  assign ahead_word = 9'(fin_code_q[el_tag_q[4]]) * 9'd22
                    + 9'({fin_group_q[el_tag_q[4]], 2'b00}) + 9'(el_lane_q[4]);
  assign now_word   = 9'(fin_code_q[el_tag_q[0]]) * 9'd22
                    + 9'({fin_group_q[el_tag_q[0]], 2'b00}) + 9'(el_lane_q[0]);

  // y16 and the share, then the reduced y16 back into Y
  logic        up_valid_q;
  logic [8:0]  up_word_q;
  logic [15:0] up_y_i_q;
  logic [15:0] up_y_q_q;
  logic [15:0] up_share_i_q;
  logic [15:0] up_share_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_valid_q <= 1'b0;
    end else begin
      up_valid_q <= el_valid_q[0] && (state_q == CANCEL);
    end
  end

  always_ff @(posedge clk) begin
    if (el_valid_q[0]) begin
      up_word_q    <= now_word;
      up_y_i_q     <= reduce(mf_i_p1_rdata, cfg_s_z);
      up_y_q_q     <= reduce(mf_q_p1_rdata, cfg_s_z);
      up_share_i_q <= lane_rd_data[el_lane_q[0]][47:32];
      up_share_q_q <= lane_rd_data[el_lane_q[0]][15:0];
    end
  end

  logic [15:0] reduced_i;
  logic [15:0] reduced_q;

  assign reduced_i = saturate16(34'($signed(up_y_i_q)) - 34'($signed(up_share_i_q)));
  assign reduced_q = saturate16(34'($signed(up_y_q_q)) - 34'($signed(up_share_q_q)));

  logic el_pending;

  always_comb begin
    el_pending = 1'b0;
    for (int k = 0; k < EL_SLOTS; k++) begin
      el_pending = el_pending || el_valid_q[k];
    end
  end

  assign cancel_done = (state_q == CANCEL) && !cj_active_q && (rq_count_q == 3'd0) &&
                       (op_valid_pipe_q == 4'd0) && !op_valid_q && !up_valid_q && !el_pending;

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  logic        resp_p0_en_q;
  logic [8:0]  resp_p0_addr_q;
  logic [31:0] resp_p0_wdata_q;
  logic        resp_p1_en_q;
  logic [8:0]  resp_p1_addr_q;
  logic        corr_p1_en_q;
  logic [8:0]  corr_p1_addr_q;
  logic        mf_p1_en_q;
  logic [8:0]  mf_p1_addr_q;
  logic        mf_p0_en_q;
  logic [8:0]  mf_p0_addr_q;
  logic [31:0] mf_i_wdata_q;
  logic [31:0] mf_q_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_p0_en_q <= 1'b0;
      resp_p1_en_q <= 1'b0;
      corr_p1_en_q <= 1'b0;
      mf_p1_en_q   <= 1'b0;
      mf_p0_en_q   <= 1'b0;
    end else begin
      resp_p0_en_q <= sign_write;
      resp_p1_en_q <= st_read || sd_read || cj_select;
      corr_p1_en_q <= cj_select;
      mf_p1_en_q   <= el_valid_q[4] && (state_q == CANCEL);
      mf_p0_en_q   <= up_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    resp_p0_addr_q  <= sign_word;
    resp_p0_wdata_q <= 32'(sign_bits);
    if (cj_select) begin
      resp_p1_addr_q <= SIGN_BASE + {3'd0, cj_pick_q, 3'd0} + 9'(cj_group_q);
    end else if (st_read) begin
      resp_p1_addr_q <= {st_symbol_q, st_position_q};
    end else begin
      resp_p1_addr_q <= {sd_symbol_q, sd_position};
    end
    corr_p1_addr_q <= cj_word;
    mf_p1_addr_q   <= ahead_word;
    mf_p0_addr_q   <= up_word_q;
    mf_i_wdata_q   <= 32'($signed(reduced_i)) << cfg_s_z;
    mf_q_wdata_q   <= 32'($signed(reduced_q)) << cfg_s_z;
  end

  assign resp_p0_en    = resp_p0_en_q;
  assign resp_p0_we    = resp_p0_en_q;
  assign resp_p0_addr  = resp_p0_addr_q;
  assign resp_p0_wdata = resp_p0_wdata_q;
  assign resp_p1_en    = resp_p1_en_q;
  assign resp_p1_addr  = resp_p1_addr_q;

  assign mf_i_p0_en    = mf_p0_en_q;
  assign mf_i_p0_we    = mf_p0_en_q;
  assign mf_i_p0_addr  = mf_p0_addr_q;
  assign mf_i_p0_wdata = mf_i_wdata_q;
  assign mf_i_p1_en    = mf_p1_en_q;
  assign mf_i_p1_addr  = mf_p1_addr_q;
  assign mf_q_p0_en    = mf_p0_en_q;
  assign mf_q_p0_we    = mf_p0_en_q;
  assign mf_q_p0_addr  = mf_p0_addr_q;
  assign mf_q_p0_wdata = mf_q_wdata_q;
  assign mf_q_p1_en    = mf_p1_en_q;
  assign mf_q_p1_addr  = mf_p1_addr_q;

  assign corr_p0_en    = 1'b0;
  assign corr_p0_we    = 1'b0;
  assign corr_p0_addr  = 9'd0;
  assign corr_p0_wdata = 32'd0;
  assign corr_p1_en    = corr_p1_en_q;
  assign corr_p1_addr  = corr_p1_addr_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // verilator lint_off SYNCASYNCNET
  no_overlap_with_pivot : assert property (@(posedge clk) disable iff (!rst_n)
    own |-> !(state_q == SOLVE));

  queue_bound : assert property (@(posedge clk) disable iff (!rst_n)
    queue_count_q <= 3'(QUEUE));
  // verilator lint_on SYNCASYNCNET

endmodule
