// ============================================================================
// jd_pivot.sv: block Cholesky factor and substitution engine
// ============================================================================

module jd_pivot #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   clk_en,

  // Stage request from the selector
  input  logic                   start,
  input  logic [15:0]            codes,
  output logic                   done,
  output logic                   clip,

  // Soft symbols as they are written
  output logic                   solution_valid,
  output logic [3:0]             solution_position,
  output logic [4:0]             solution_symbol,
  output logic [31:0]            solution_data,

  // Configuration
  input  logic [14:0]            cfg_sigma2,
  input  logic [4:0]             cfg_s_z,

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
  output logic                   lane_rd_exact,
  input  logic [LANES-1:0][63:0] lane_rd_data,
  input  logic [LANES-1:0][11:0] lane_rd_ext,
  input  logic [39:0]            lane_rd_raw,

  // Shared memories, through the lane feed
  output logic                   resp_p0_en,
  output logic                   resp_p0_we,
  output logic [8:0]             resp_p0_addr,
  output logic [31:0]            resp_p0_wdata,
  input  logic [31:0]            resp_p0_rdata,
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
  input  logic [31:0]            corr_p0_rdata,
  output logic                   corr_p1_en,
  output logic [8:0]             corr_p1_addr,

  // Factor banks
  output logic [3:0]             fact_p0_en,
  output logic [3:0]             fact_p0_we,
  output logic [3:0][8:0]        fact_p0_addr,
  output logic [3:0][31:0]       fact_p0_wdata,
  input  logic [3:0][31:0]       fact_p0_rdata,
  output logic [3:0]             fact_p1_en,
  output logic [3:0][8:0]        fact_p1_addr,
  input  logic [3:0][31:0]       fact_p1_rdata,

  // Pivot loop monitor
  output logic [3:0]             loop_worst
);

  // Reciprocals of the block row being factored, kept in spare words of u_resp
  localparam logic [8:0] RHO_SCRATCH = 9'd480;

  // ==========================================================================
  // Address arithmetic
  // ==========================================================================

  // off(p) = (a + 1)(2a + c) for p = 4a + c
  function automatic logic [8:0] row_offset(input logic [3:0] p);
    logic [8:0] a;
    logic [8:0] c;
    a = 9'(p[3:2]);
    c = 9'(p[1:0]);
    return (a + 9'd1) * ((a << 1) + c);
  endfunction

  // Word of element (row, col) of block row r; col enters as col >> 2
  function automatic logic [8:0] factor_word(input logic       is_d,
                                             input logic [2:0] r,
                                             input logic [3:0] row,
                                             input logic [1:0] col_group);
    logic [8:0] base;
    base = 9'(r) * 9'd104;
    if (is_d) begin
      return base + row_offset(row) + 9'(col_group);
    end
    return base - 9'd64 + {3'd0, row, 2'd0} + 9'(col_group);
  endfunction

  function automatic logic [8:0] t0_word(input logic [3:0] i, input logic [3:0] j);
    logic [8:0] wide_i;
    wide_i = 9'(i);
    return (wide_i << 4) + 9'(j) - ((wide_i * (wide_i + 9'd1)) >> 1);
  endfunction

  function automatic logic [8:0] t1_word(input logic [3:0] i, input logic [3:0] j);
    return 9'd136 + {1'b0, i, 4'd0} + 9'(j);
  endfunction

  function automatic logic [2:0] block_row(input logic [4:0] n);
    return (n > 5'd4) ? 3'd4 : n[2:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7FFF;
    end else if (value < -34'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // sat16(base + rnd(value, 14)), the coarse step of the scaled store
  function automatic logic [15:0] coarse(input logic signed [38:0] value,
                                         input logic signed [16:0] base);
    logic signed [38:0] rounded;
    rounded = (value + 39'sd8192) >>> 14;
    return saturate16(34'(rounded) + 34'(base));
  endfunction

  // ==========================================================================
  // Stage control and code list
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    LIST   = 3'd1,
    FACTOR = 3'd2,
    SOLVE  = 3'd3,
    FINISH = 3'd4
  } state_t;

  state_t     state_q;
  logic       solve_q;
  logic [3:0] code_of [16];
  logic [4:0] order_q;
  logic [4:0] list_scan_q;
  logic [8:0] chain_length_q;
  logic       factor_done;
  logic       solve_done;

  // The substitution state is also kept in a flag of its own, because it
  // steers the scaler's inputs and most of the substitution logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      solve_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE:    if (start) state_q <= LIST;
        LIST:    if (list_scan_q == 5'd16) state_q <= FACTOR;
        FACTOR: begin
          if (factor_done) begin
            state_q <= SOLVE;
            solve_q <= 1'b1;
          end
        end
        SOLVE: begin
          if (solve_done) begin
            state_q <= FINISH;
            solve_q <= 1'b0;
          end
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE && start) begin
      order_q     <= 5'd0;
      list_scan_q <= 5'd0;
    end else if (state_q == LIST && list_scan_q != 5'd16) begin
      if (codes[list_scan_q[3:0]]) begin
        code_of[order_q[3:0]] <= list_scan_q[3:0];
        order_q               <= order_q + 5'd1;
      end
      list_scan_q <= list_scan_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    chain_length_q <= 9'(order_q) * 9'd22;
  end

  assign own    = (state_q != IDLE);
  assign clk_en = start || (state_q != IDLE);
  assign done   = (state_q == FINISH);

  logic [4:0] order;
  logic [3:0] last_position;
  logic [2:0] groups_per_symbol;
  logic       sb_active;
  logic       sb_forward_q;

  assign order         = order_q;
  assign last_position = 4'(order_q - 5'd1);

  // ==========================================================================
  // Shared datapath: rsqrt and scaled store
  // ==========================================================================

  logic               rsqrt_in_valid;
  logic signed [63:0] rsqrt_dacc;
  logic               rsqrt_valid;
  logic [15:0]        rsqrt_mantissa;
  logic [4:0]         rsqrt_exponent;
  logic               rsqrt_clipped;

  jd_rsqrt u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rsqrt_in_valid),
    .dacc      (rsqrt_dacc),
    .out_valid (rsqrt_valid),
    .mantissa  (rsqrt_mantissa),
    .exponent  (rsqrt_exponent),
    .clipped   (rsqrt_clipped)
  );

  localparam int TAG_BITS = 16;

  logic                scale_in_valid;
  logic [31:0]         scale_in_value;
  logic [15:0]         scale_mantissa;
  logic [4:0]          scale_exponent;
  logic [TAG_BITS-1:0] scale_in_tag;
  logic                scale_result_valid;
  logic [31:0]         scale_result;
  logic [TAG_BITS-1:0] scale_result_tag;
  logic [31:0]         scale_out_value;
  logic                product_valid;
  logic [31:0]         product_a;
  logic [31:0]         product_b;
  logic signed [33:0]  product_real;
  logic signed [33:0]  product_imag;

  jd_scale #(
    .TAG_BITS (TAG_BITS)
  ) u_scale (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (scale_in_valid),
    .in_value      (scale_in_value),
    .mantissa      (scale_mantissa),
    .exponent      (scale_exponent),
    .in_tag        (scale_in_tag),
    .product_valid (product_valid),
    .product_a     (product_a),
    .product_b     (product_b),
    .product_conj  (!sb_forward_q),
    .product_real  (product_real),
    .product_imag  (product_imag),
    .result_valid  (scale_result_valid),
    .result        (scale_result),
    .result_tag    (scale_result_tag),
    .out_value     (scale_out_value)
  );

  // ==========================================================================
  // Factorization: job selection
  // ==========================================================================

  // A job accumulates one column for four consecutive rows on the four lanes.
  // Its terms read op_a on port 1 of the four banks and op_b on port 0. Two
  // streams of jobs run side by side: the diagonal block of row ra and the
  // off-diagonal block of row ra + 1, whose column q needs only column q of
  // the diagonal block of row ra (row q and the reciprocal). The stream of
  // the diagonal block goes first when both have a term ready.

  typedef struct packed {
    logic [2:0] row;
    logic       off_diagonal;
    logic [3:0] column;
    logic [4:0] base;
    logic       diagonal;
    logic       zero;
    logic [1:0] acc;
    logic       last_of_column;
    logic [3:0] lanes;
  } job_t;

  logic       fz_active;
  logic [2:0] rq_count_q;
  logic       rq_full;
  logic [3:0] acc_busy_q;
  logic [3:0] port0_write_busy;

  assign fz_active = (state_q == FACTOR);

  // Jobs finish in order, so counts of finished jobs tell which elements are
  // stored: off-diagonal jobs by row parity, diagonal jobs and columns of row ra.
  logic [1:0][6:0] o_jobs_done_q;
  logic [6:0]      d_jobs_done_q;
  logic [4:0]      d_columns_done_q;
  logic [6:0]      d_jobs_q;
  logic [6:0]      column_first_q;
  logic [6:0]      previous_first_q;
  logic            d_ready;

  assign d_ready = (d_jobs_done_q == d_jobs_q);

  // First free accumulator, for a job's first op
  logic [1:0] free_acc;
  logic       acc_free;

  always_comb begin
    free_acc = 2'd0;
    acc_free = 1'b0;
    for (int a = 3; a >= 0; a--) begin
      if (!acc_busy_q[a]) begin
        free_acc = 2'(a);
        acc_free = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream of the diagonal block
  // --------------------------------------------------------------------------

  logic [2:0] da_row_q;
  logic [3:0] da_column_q;
  logic [4:0] da_base_q;
  logic [4:0] da_term_q;
  logic       da_part_q;
  logic       da_first_q;
  logic [1:0] da_acc_q;
  logic       da_selected_q;
  logic       da_done_q;

  logic [4:0] da_part_terms;
  logic       da_zero;
  logic       da_part_last;
  logic       da_last_term;
  logic [3:0] da_lanes;
  logic [6:0] da_o_needed;
  logic       da_d_ready;
  logic [6:0] previous_jobs;
  logic [6:0] rows_jobs;
  logic [7:0] done_since;
  logic       da_ready;
  logic [1:0] da_b_bank;

  // Part 0 is the coupling with the off-diagonal block of the row, part 1
  // the terms of the diagonal block itself.
  assign da_part_terms = da_part_q ? 5'(da_column_q) : order;
  assign da_zero       = (da_column_q == 4'd0) && (da_row_q == 3'd0);
  assign da_part_last  = (da_term_q + 5'd1 == da_part_terms);
  assign da_last_term  = da_part_last && (da_part_q || da_column_q == 4'd0);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      da_lanes[l] = (da_base_q + 5'(l)) < order;
    end
  end

  // A term of part 0 needs column k of the off-diagonal block; a term of
  // part 1 needs column k, of which the last column only as far as the rows
  // of this job. Part 1 counts the jobs done since the first job of the
  // previous column and holds it against both bounds at once, which keeps a
  // minimum and an adder off the path to the job choice.
  assign previous_jobs = column_first_q - previous_first_q;
  assign rows_jobs     = 7'(da_base_q - 5'(da_column_q)) / 7'd4 + 7'd2;
  assign da_o_needed   = (7'(da_term_q) + 7'd1) * 7'(groups_per_symbol);
  assign done_since    = {1'b0, d_jobs_done_q} - {1'b0, previous_first_q};

  always_comb begin
    if (da_term_q + 5'd1 < 5'(da_column_q)) begin
      da_d_ready = !done_since[7];
    end else begin
      da_d_ready = ($signed(done_since) >= $signed({1'b0, rows_jobs})) ||
                   ($signed(done_since) >= $signed({1'b0, previous_jobs}));
    end
  end

  assign da_b_bank = 2'(da_column_q) + 2'(da_term_q);
  assign da_ready  = da_part_q ? da_d_ready : (o_jobs_done_q[da_row_q[0]] >= da_o_needed);

  // --------------------------------------------------------------------------
  // Stream of the off-diagonal block
  // --------------------------------------------------------------------------

  logic [2:0] ob_row_q;
  logic [3:0] ob_column_q;
  logic [4:0] ob_base_q;
  logic [4:0] ob_term_q;
  logic       ob_first_q;
  logic [1:0] ob_acc_q;
  logic       ob_done_q;

  logic       ob_zero;
  logic       ob_last_term;
  logic [3:0] ob_lanes;
  logic [6:0] ob_needed;
  logic       ob_column_ready;
  logic       ob_ready;
  logic [1:0] ob_b_bank;

  assign ob_zero      = (ob_column_q == 4'd0);
  assign ob_last_term = (ob_term_q + 5'd1 == 5'(ob_column_q));

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      ob_lanes[l] = (ob_base_q + 5'(l)) < order;
    end
  end

  // Column q waits for column q of the diagonal block of the row before; a
  // term k needs job (k, g) of its own rows.
  assign ob_column_ready = (da_row_q == ob_row_q) ||
                           (d_columns_done_q > 5'(ob_column_q));
  assign ob_needed       = 7'(ob_term_q) * 7'(groups_per_symbol) + 7'(ob_base_q >> 2) + 7'd1;
  assign ob_b_bank       = 2'(ob_column_q) + 2'(ob_term_q);
  assign ob_ready        = o_jobs_done_q[ob_row_q[0]] >= ob_needed;

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  logic da_go;
  logic ob_go;
  logic da_end;
  logic ob_end;
  logic fz_select;
  logic fz_job_end;

  always_comb begin
    da_go  = 1'b0;
    ob_go  = 1'b0;
    da_end = 1'b0;
    ob_end = 1'b0;
    if (fz_active && !rq_full) begin
      if (!da_selected_q && !da_done_q && da_zero) begin
        da_end = 1'b1;
      end else if (!da_selected_q && !da_done_q && da_ready && !port0_write_busy[da_b_bank] &&
                   !(da_first_q && !acc_free)) begin
        da_go  = 1'b1;
        da_end = da_last_term;
      end else if (!ob_done_q && ob_column_ready && ob_zero) begin
        ob_end = 1'b1;
      end else if (!ob_done_q && ob_column_ready && ob_ready && !port0_write_busy[ob_b_bank] &&
                   !(ob_first_q && !acc_free)) begin
        ob_go  = 1'b1;
        ob_end = ob_last_term;
      end
    end
  end

  assign fz_select  = da_go || ob_go;
  assign fz_job_end = da_end || ob_end;

  // Next jobs: rows four further on, else the next column
  logic [4:0] da_next_base;
  logic       da_next_column;
  logic [4:0] da_column_after;
  logic       da_row_over;
  logic [4:0] ob_next_base;
  logic       ob_next_column;
  logic [4:0] ob_column_after;
  logic       ob_row_over;

  assign da_next_base    = da_base_q + 5'd4;
  assign da_next_column  = (da_next_base >= order);
  assign da_column_after = 5'(da_column_q) + 5'd1;
  assign da_row_over     = da_next_column && (da_column_after == order);
  assign ob_next_base    = ob_base_q + 5'd4;
  assign ob_next_column  = (ob_next_base >= order);
  assign ob_column_after = 5'(ob_column_q) + 5'd1;
  assign ob_row_over     = ob_next_column && (ob_column_after == order);

  // The diagonal block of the next row starts once this one is stored, so
  // that the job counts can start again.
  logic da_advance;

  assign da_advance = fz_active && da_selected_q && !da_done_q && d_ready;

  always_ff @(posedge clk) begin
    if (state_q == LIST) begin
      da_row_q      <= 3'd0;
      da_column_q   <= 4'd0;
      da_base_q     <= 5'd0;
      da_part_q     <= 1'b1;
      da_term_q     <= 5'd0;
      da_first_q    <= 1'b1;
      da_selected_q <= 1'b0;
      da_done_q     <= 1'b0;
    end else if (fz_active) begin
      if (da_advance) begin
        da_selected_q <= 1'b0;
        if (da_row_q == 3'd4) begin
          da_done_q <= 1'b1;
        end else begin
          da_row_q    <= da_row_q + 3'd1;
          da_column_q <= 4'd0;
          da_base_q   <= 5'd0;
          da_part_q   <= 1'b0;
          da_term_q   <= 5'd0;
          da_first_q  <= 1'b1;
        end
      end else if (da_end) begin
        da_first_q <= 1'b1;
        da_term_q  <= 5'd0;
        da_part_q  <= (da_row_q == 3'd0);
        if (!da_next_column) begin
          da_base_q <= da_next_base;
        end else if (!da_row_over) begin
          da_column_q <= 4'(da_column_after);
          da_base_q   <= da_column_after;
        end else begin
          da_selected_q <= 1'b1;
        end
      end else if (da_go) begin
        da_first_q <= 1'b0;
        if (da_part_last) begin
          da_part_q <= 1'b1;
          da_term_q <= 5'd0;
        end else begin
          da_term_q <= da_term_q + 5'd1;
        end
      end
      if (da_go && da_first_q) begin
        da_acc_q <= free_acc;
      end
    end
  end

  // The off-diagonal block of row rb + 1 takes the job counts of row rb - 1,
  // so it starts only once the diagonal block of row rb is under way.
  logic ob_wait;

  assign ob_wait = (da_row_q != ob_row_q);

  always_ff @(posedge clk) begin
    if (state_q == LIST) begin
      ob_row_q    <= 3'd1;
      ob_column_q <= 4'd0;
      ob_base_q   <= 5'd0;
      ob_term_q   <= 5'd0;
      ob_first_q  <= 1'b1;
      ob_done_q   <= 1'b0;
    end else if (fz_active) begin
      if (ob_end) begin
        ob_first_q <= 1'b1;
        ob_term_q  <= 5'd0;
        if (!ob_next_column) begin
          ob_base_q <= ob_next_base;
        end else if (!ob_row_over) begin
          ob_column_q <= 4'(ob_column_after);
          ob_base_q   <= 5'd0;
        end else begin
          ob_done_q <= 1'b1;
        end
      end else if (ob_go) begin
        ob_first_q <= 1'b0;
        ob_term_q  <= ob_term_q + 5'd1;
      end else if (ob_done_q && ob_row_q != 3'd4 && !ob_wait) begin
        ob_done_q   <= 1'b0;
        ob_row_q    <= ob_row_q + 3'd1;
        ob_column_q <= 4'd0;
        ob_base_q   <= 5'd0;
      end
      if (ob_go && ob_first_q) begin
        ob_acc_q <= free_acc;
      end
    end
  end

  // Diagonal job counts of row ra
  always_ff @(posedge clk) begin
    if (state_q == LIST || da_advance) begin
      d_jobs_q         <= 7'd0;
      column_first_q   <= 7'd0;
      previous_first_q <= 7'd0;
    end else if (da_end) begin
      d_jobs_q <= d_jobs_q + 7'd1;
      if (da_next_column) begin
        previous_first_q <= column_first_q;
        column_first_q   <= d_jobs_q + 7'd1;
      end
    end
  end

  assign factor_done = da_done_q && ob_done_q && (rq_count_q == 3'd0);

  // --------------------------------------------------------------------------
  // Selected job and the operand addresses of its term
  // --------------------------------------------------------------------------

  job_t       fz_job;
  logic [1:0] fz_acc;
  logic       fz_first;
  logic [1:0] op_b_bank;

  always_comb begin
    if (da_go || da_end) begin
      fz_job.row            = da_row_q;
      fz_job.off_diagonal   = 1'b0;
      fz_job.column         = da_column_q;
      fz_job.base           = da_base_q;
      fz_job.diagonal       = (da_base_q == 5'(da_column_q));
      fz_job.zero           = da_zero;
      fz_job.last_of_column = da_next_column;
      fz_job.lanes          = da_lanes;
      fz_first              = da_first_q;
      fz_acc                = da_first_q ? free_acc : da_acc_q;
    end else begin
      fz_job.row            = ob_row_q;
      fz_job.off_diagonal   = 1'b1;
      fz_job.column         = ob_column_q;
      fz_job.base           = ob_base_q;
      fz_job.diagonal       = 1'b0;
      fz_job.zero           = ob_zero;
      fz_job.last_of_column = ob_next_column;
      fz_job.lanes          = ob_lanes;
      fz_first              = ob_first_q;
      fz_acc                = ob_first_q ? free_acc : ob_acc_q;
    end
    fz_job.acc = fz_acc;
  end

  // Reads of a term: op_a of each lane on port 1 of its bank, op_b on port 0
  typedef struct packed {
    logic [3:0][1:0] lane_bank;
    logic [3:0]      a_en;
    logic [3:0][8:0] a_word;
    logic [1:0]      b_bank;
    logic [8:0]      b_word;
  } term_reads_t;

  function automatic term_reads_t term_reads(input logic       a_is_d,
                                             input logic [2:0] a_row,
                                             input logic [4:0] base,
                                             input logic [3:0] lanes,
                                             input logic [3:0] term,
                                             input logic       b_is_d,
                                             input logic [2:0] b_row,
                                             input logic [3:0] column,
                                             input logic [1:0] b_bank);
    term_reads_t result;
    result = '0;
    for (int l = 0; l < 4; l++) begin
      logic [3:0] row;
      row                 = 4'(base + 5'(l));
      result.lane_bank[l] = 2'(row) + 2'(term);
      if (lanes[l]) begin
        result.a_en[result.lane_bank[l]]   = 1'b1;
        result.a_word[result.lane_bank[l]] = factor_word(a_is_d, a_row, row, term[3:2]);
      end
    end
    result.b_bank = b_bank;
    result.b_word = factor_word(b_is_d, b_row, column, term[3:2]);
    return result;
  endfunction

  // The reads of both streams are formed before the choice between them,
  // which is known late in the cycle.
  term_reads_t     da_reads;
  term_reads_t     ob_reads;
  term_reads_t     fz_reads;
  logic [3:0][1:0] fz_lane_bank;
  logic [8:0]      fz_op_b_word;

  assign da_reads = term_reads(da_part_q, da_row_q, da_base_q, da_lanes, 4'(da_term_q),
                               da_part_q, da_row_q, da_column_q, da_b_bank);
  assign ob_reads = term_reads(1'b0, ob_row_q, ob_base_q, ob_lanes, 4'(ob_term_q),
                               1'b1, ob_row_q - 3'd1, ob_column_q, ob_b_bank);
  assign fz_reads = (da_go || da_end) ? da_reads : ob_reads;

  assign fz_lane_bank = fz_reads.lane_bank;
  assign fz_op_b_word = fz_reads.b_word;
  assign op_b_bank    = fz_reads.b_bank;

  // ==========================================================================
  // Factorization: reads of the accumulators
  // ==========================================================================

  // Queue 0 holds the jobs of the diagonal block, queue 1 those of the
  // off-diagonal block. Queue 0 is read first because its diagonal jobs carry
  // the pivot loop, and queue 1 holds back while a diagonal job waits, so a
  // read of queue 1 in the cycle of the push can still delay it by one cycle.
  // Jobs of one queue stay in order, which the counts of finished jobs need.
  job_t       rq_entry  [2][4];
  logic [2:0] rq_wait_q [2][4];
  logic [1:0] rq_head_q [2];
  logic [1:0] rq_tail_q [2];
  logic [2:0] rq_size_q [2];
  logic       rq_push;
  logic       rq_push_queue;
  logic       rq_pop;
  logic       rq_pop_queue;
  job_t       rq_top;
  logic [1:0] rq_ready;
  logic       pivot_queued_q;

  assign rq_full        = (rq_count_q == 3'd4);
  assign rq_push        = fz_job_end;
  assign rq_push_queue = fz_job.off_diagonal;

  logic [2:0] rd_gap_q;

  // The diagonal of a diagonal job is finished two cycles ahead of the other
  // elements, so its read keeps six cycles from the read before.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      rq_ready[q] = (rq_size_q[q] != 3'd0) && (rq_wait_q[q][rq_head_q[q]] == 3'd0) &&
                    (rq_entry[q][rq_head_q[q]].diagonal ? (rd_gap_q >= 3'd6)
                                                        : (rd_gap_q >= 3'd4));
    end
    rq_ready[1] = rq_ready[1] && !pivot_queued_q;
  end

  assign rq_pop_queue = !rq_ready[0];
  assign rq_pop        = fz_active && (rq_ready != 2'b00);
  assign rq_top        = rq_entry[rq_pop_queue][rq_head_q[rq_pop_queue]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 2; q++) begin
        rq_head_q[q] <= 2'd0;
        rq_tail_q[q] <= 2'd0;
        rq_size_q[q] <= 3'd0;
      end
      rq_count_q     <= 3'd0;
      pivot_queued_q <= 1'b0;
      acc_busy_q     <= 4'd0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (rq_push && rq_push_queue == 1'(q)) begin
          rq_tail_q[q] <= rq_tail_q[q] + 2'd1;
        end
        if (rq_pop && rq_pop_queue == 1'(q)) begin
          rq_head_q[q] <= rq_head_q[q] + 2'd1;
        end
        rq_size_q[q] <= rq_size_q[q] + 3'(rq_push && rq_push_queue == 1'(q))
                                     - 3'(rq_pop && rq_pop_queue == 1'(q));
      end
      rq_count_q <= rq_count_q + 3'(rq_push) - 3'(rq_pop);
      if (rq_push && fz_job.diagonal) begin
        pivot_queued_q <= 1'b1;
      end else if (rq_pop && rq_top.diagonal) begin
        pivot_queued_q <= 1'b0;
      end
      for (int a = 0; a < 4; a++) begin
        if (fz_select && fz_first && fz_acc == 2'(a)) begin
          acc_busy_q[a] <= 1'b1;
        end else if (rq_pop && !rq_top.zero && rq_top.acc == 2'(a)) begin
          acc_busy_q[a] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int e = 0; e < 4; e++) begin
        if (rq_push && rq_push_queue == 1'(q) && rq_tail_q[q] == 2'(e)) begin
          rq_entry[q][e]  <= fz_job;
          rq_wait_q[q][e] <= fz_job.zero ? 3'd0 : 3'd4;
        end else if (rq_wait_q[q][e] != 3'd0) begin
          rq_wait_q[q][e] <= rq_wait_q[q][e] - 3'd1;
        end
      end
    end
    if (state_q == LIST) begin
      rd_gap_q <= 3'd7;
    end else if (rq_pop) begin
      rd_gap_q <= 3'd1;
    end else if (rd_gap_q != 3'd7) begin
      rd_gap_q <= rd_gap_q + 3'd1;
    end
  end

  // ==========================================================================
  // Factorization: finishing of each element
  // ==========================================================================

  // Element l of a job is finished 7 + l cycles after its read is decided.
  // The diagonal itself is finished after 5, from the lane's raw read, so
  // that the reciprocal is ready for row l = 1. Reads are at least four
  // cycles apart, so up to four jobs are finishing.
  localparam int EL_SLOTS = 10;

  function automatic int element_slot(input logic diagonal, input int lane);
    if (diagonal && lane == 0) begin
      return jd_pkg::LANE_RAW_LATENCY + 1;
    end
    return jd_pkg::LANE_READ_LATENCY + lane;
  endfunction

  // Flags under an asynchronous reset are packed vectors. An unpacked array
  // of them reads back as one vector in reverse order, so the RTL check
  // would pair each flag with the flop of the mirrored index.
  job_t                fin_info [4];
  logic [1:0]          fin_tag_q;
  logic [EL_SLOTS-1:0] el_valid_q;
  logic [1:0]          el_lane_q [EL_SLOTS];
  logic [1:0]          el_tag_q  [EL_SLOTS];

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
          if (rq_top.lanes[l]) begin
            el_valid_q[element_slot(rq_top.diagonal, l)] <= 1'b1;
          end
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
      fin_info[fin_tag_q] <= rq_top;
      for (int l = 0; l < 4; l++) begin
        el_lane_q[element_slot(rq_top.diagonal, l)] <= 2'(l);
        el_tag_q[element_slot(rq_top.diagonal, l)]  <= fin_tag_q;
      end
    end
  end

  // Reads of the system element and the reciprocal, four cycles ahead
  logic       ahead_valid;
  logic       ahead_off_diagonal;
  logic [3:0] ahead_column;
  logic [3:0] ahead_row;
  logic [8:0] ahead_corr_word;

  assign ahead_valid        = fz_active && el_valid_q[4];
  assign ahead_off_diagonal = fin_info[el_tag_q[4]].off_diagonal;
  assign ahead_column       = fin_info[el_tag_q[4]].column;
  assign ahead_row          = 4'(fin_info[el_tag_q[4]].base + 5'(el_lane_q[4]));

  always_comb begin
    if (ahead_off_diagonal) begin
      ahead_corr_word = t1_word(code_of[ahead_column], code_of[ahead_row]);
    end else begin
      ahead_corr_word = t0_word(code_of[ahead_column], code_of[ahead_row]);
    end
  end

  // Coarse step, or the pivot value for a diagonal
  logic [2:0]         now_block_row;
  logic               now_last_of_column;
  logic               now_off_diagonal;
  logic [3:0]         now_column;
  logic               now_diagonal;
  logic [3:0]         now_lanes;
  logic [1:0]         now_lane;
  logic [3:0]         now_row;
  logic               now_zero;
  logic [63:0]        now_value;
  logic signed [16:0] system_i;
  logic signed [16:0] system_q_neg;

  assign now_block_row      = fin_info[el_tag_q[0]].row;
  assign now_last_of_column = fin_info[el_tag_q[0]].last_of_column;
  assign now_off_diagonal = fin_info[el_tag_q[0]].off_diagonal;
  assign now_column       = fin_info[el_tag_q[0]].column;
  assign now_diagonal     = fin_info[el_tag_q[0]].diagonal;
  assign now_lanes        = fin_info[el_tag_q[0]].lanes;
  assign now_lane         = el_lane_q[0];
  assign now_row          = 4'(fin_info[el_tag_q[0]].base + 5'(now_lane));
  assign now_zero         = fin_info[el_tag_q[0]].zero;
  assign now_value        = now_zero ? 64'd0 : lane_rd_data[now_lane];
  assign system_i     = 17'($signed(corr_p0_rdata[31:16]));
  assign system_q_neg = -17'($signed(corr_p0_rdata[15:0]));

  // Raw diagonal from lane 0, registered here because the lanes are spread
  // over the band
  logic signed [39:0]  raw_q;
  logic signed [39:0]  raw_diagonal;

  always_ff @(posedge clk) begin
    raw_q <= lane_rd_raw;
  end

  assign raw_diagonal = now_zero ? 40'sd0 : raw_q;

  logic                dacc_valid_q;
  logic signed [40:0]  dacc_q;
  logic [3:0]          diag_column_q;
  logic [2:0]          diag_row_q;
  logic                diag_last_q;
  logic                diag_column_last_q;

  logic                t_valid_q;
  logic [31:0]         t_value_q;
  logic [TAG_BITS-1:0] t_tag_q;
  logic                t_off_diagonal_q;
  logic [15:0]         rho_job_mantissa_q;
  logic [4:0]          rho_job_exponent_q;

  logic                el_now;
  logic                el_diagonal;
  logic [3:0]          el_lanes_after;

  assign el_now      = fz_active && el_valid_q[0];
  assign el_diagonal = now_diagonal && (now_lane == 2'd0);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      el_lanes_after[l] = now_lanes[l] && (2'(l) > now_lane);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dacc_valid_q <= 1'b0;
      t_valid_q    <= 1'b0;
    end else begin
      dacc_valid_q <= el_now && el_diagonal;
      t_valid_q    <= el_now && !el_diagonal;
    end
  end

  // Scaler tag: bank, word, end of job, end of column, off-diagonal block,
  // row parity, first below a diagonal with terms
  always_ff @(posedge clk) begin
    if (el_now && el_diagonal) begin
      dacc_q             <= 41'(raw_diagonal) + ((41'(system_i) + 41'(cfg_sigma2)) <<< 14);
      diag_column_q      <= now_column;
      diag_row_q         <= now_block_row;
      diag_last_q        <= (el_lanes_after == 4'd0);
      diag_column_last_q <= now_last_of_column && (el_lanes_after == 4'd0);
    end
    if (el_now && !el_diagonal) begin
      t_value_q        <= {coarse(34'($signed(now_value[63:32])), system_i),
                           coarse(34'($signed(now_value[31:0])), system_q_neg)};
      t_off_diagonal_q <= now_off_diagonal;
      t_tag_q          <= {2'(now_row) + 2'(now_column),
                           factor_word(!now_off_diagonal, now_block_row, now_row, now_column[3:2]),
                           el_lanes_after == 4'd0,
                           now_last_of_column && (el_lanes_after == 4'd0),
                           now_off_diagonal,
                           now_block_row[0],
                           now_diagonal && (now_lane == 2'd1) && !now_zero};
    end
    if (el_now && now_off_diagonal && now_lane == 2'd0) begin
      rho_job_mantissa_q <= resp_p1_rdata[31:16];
      rho_job_exponent_q <= resp_p1_rdata[4:0];
    end
  end

  logic fz_diag_write;
  logic fz_element_write;
  logic fz_element_last;
  logic fz_element_o;

  assign fz_diag_write    = fz_active && rsqrt_valid;
  logic fz_element_column;

  assign fz_element_write  = fz_active && scale_result_valid;
  logic fz_element_parity;

  assign fz_element_last   = scale_result_tag[4];
  assign fz_element_column = scale_result_tag[3];
  assign fz_element_o      = scale_result_tag[2];
  assign fz_element_parity = scale_result_tag[1];

  always_comb begin
    port0_write_busy = 4'd0;
    if (fz_element_write) begin
      port0_write_busy[scale_result_tag[15:14]] = 1'b1;
    end
    if (fz_diag_write) begin
      port0_write_busy[2'(diag_column_q) + 2'(diag_column_q)] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (state_q == LIST ||
          (fz_active && ob_done_q && !ob_wait && ob_row_q != 3'd4 && !ob_go && !ob_end &&
           ob_row_q[0] != 1'(parity))) begin
        o_jobs_done_q[parity] <= 7'd0;
      end else if (fz_active && fz_element_write && fz_element_last && fz_element_o &&
                   fz_element_parity == 1'(parity)) begin
        o_jobs_done_q[parity] <= o_jobs_done_q[parity] + 7'd1;
      end
    end
    if (state_q == LIST || da_advance) begin
      d_jobs_done_q    <= 7'd0;
      d_columns_done_q <= 5'd0;
    end else if (fz_active) begin
      if ((fz_element_write && fz_element_last && !fz_element_o) ||
          (fz_diag_write && diag_last_q)) begin
        d_jobs_done_q <= d_jobs_done_q + 7'd1;
      end
      if ((fz_element_write && fz_element_column && !fz_element_o) ||
          (fz_diag_write && diag_column_last_q)) begin
        d_columns_done_q <= d_columns_done_q + 5'd1;
      end
    end
  end

  assign clip = fz_diag_write && rsqrt_clipped;

  // ==========================================================================
  // Substitution: chain order and coefficients
  // ==========================================================================

  // Unknowns are solved in chain order u = c * K' + i. Forward, symbol n = c
  // and position p = i; backward, n = 21 - c and p = K' - 1 - i. Each
  // unknown needs the K' + i unknowns before it. The lanes add every term
  // except that of the unknown just before, which the fast path adds itself.

  typedef struct packed {
    logic [5:0] symbol;
    logic [3:0] index;
  } chain_t;

  assign sb_active         = solve_q;
  assign groups_per_symbol = 3'((order + 5'd3) >> 2);

  function automatic chain_t advance(input chain_t from, input logic [1:0] step,
                                     input logic [4:0] length);
    chain_t     result;
    logic [5:0] index;
    index         = 6'(from.index) + 6'(step);
    result.symbol = from.symbol;
    for (int wrap = 0; wrap < 3; wrap++) begin
      if (index >= 6'(length)) begin
        index         = index - 6'(length);
        result.symbol = result.symbol + 6'd1;
      end
    end
    result.index = 4'(index);
    return result;
  endfunction

  function automatic logic [3:0] position_of(input logic       forward,
                                            input logic [3:0] index,
                                            input logic [3:0] last);
    return forward ? index : last - index;
  endfunction

  function automatic logic [4:0] symbol_of(input logic forward, input logic [5:0] symbol);
    return forward ? symbol[4:0] : 5'(6'd21 - symbol);
  endfunction

  function automatic logic [1:0] slot_of(input chain_t at, input logic [2:0] per_symbol);
    return 2'(at.symbol * 6'(per_symbol)) + 2'(at.index[3:2]);
  endfunction

  // Element of the factor that couples unknown target to unknown source
  typedef struct packed {
    logic [1:0] bank;
    logic [8:0] word;
  } element_t;

  function automatic element_t coefficient(input logic       forward,
                                           input logic [5:0] target_symbol,
                                           input logic [5:0] source_symbol,
                                           input logic [3:0] target_position,
                                           input logic [3:0] source_position);
    element_t   result;
    logic       same;
    logic [3:0] row;
    logic [1:0] col_group;
    logic [4:0] owner;
    same        = (target_symbol == source_symbol);
    row         = forward ? target_position : source_position;
    col_group   = forward ? source_position[3:2] : target_position[3:2];
    owner       = forward ? target_symbol[4:0] : 5'(6'd21 - source_symbol);
    result.bank = 2'(target_position) + 2'(source_position);
    result.word = factor_word(same, block_row(owner), row, col_group);
    return result;
  endfunction

  function automatic element_t diagonal(input logic [3:0] position, input logic [4:0] symbol);
    element_t result;
    result.bank = 2'(position) + 2'(position);
    result.word = factor_word(1'b1, block_row(symbol), position, position[3:2]);
    return result;
  endfunction

  // ==========================================================================
  // Substitution: lane groups
  // ==========================================================================

  // A group is four consecutive unknowns of one symbol on the four lanes, in
  // accumulator slot (group number mod 4). Its normal ops cover sources from
  // the start of the previous symbol to four unknowns before its first lane;
  // the later sources come as urgent ops when each unknown is produced.

  logic [3:0] sl_valid_q;
  logic [8:0] sl_last_q    [4];
  chain_t     sl_at_q      [4];
  logic [2:0] sl_lanes_q   [4];
  logic [8:0] sl_source_q  [4];
  logic [3:0] sl_ready_q;
  chain_t     sl_from_q    [4];
  logic [8:0] sl_end_q     [4];
  logic       sl_done_q    [4];
  logic [2:0] sl_wait_q    [4];
  logic       sl_cleared_q [4];

  chain_t     al_at_q;
  logic [8:0] al_first_q;
  logic [1:0] al_slot_q;
  logic       al_more;
  logic       allocate;
  logic [2:0] al_lanes;
  logic [8:0] al_low;
  logic       al_has_normal;
  chain_t     al_from;

  assign al_more       = (al_at_q.symbol < 6'd22);
  assign allocate      = sb_active && al_more && !sl_valid_q[al_slot_q];
  assign al_lanes      = ((order - 5'(al_at_q.index)) >= 5'd4) ? 3'd4
                                                               : 3'(order - 5'(al_at_q.index));
  assign al_low        = (al_at_q.symbol == 6'd0) ? 9'd0
                                                  : al_first_q - 9'(al_at_q.index) - 9'(order);
  assign al_has_normal = (al_first_q >= al_low + 9'd4);
  assign al_from       = (al_at_q.symbol == 6'd0) ? chain_t'(10'd0)
                                                  : chain_t'({al_at_q.symbol - 6'd1, 4'd0});

  // ==========================================================================
  // Substitution: fast path state
  // ==========================================================================

  logic [2:0] fp_phase_q;
  logic       fp_run_q;
  logic [8:0] fp_lin_q;
  chain_t     fp_at_q;
  chain_t     fp_ahead_q [3];
  logic       fp_no_term_q;
  logic [8:0] produced_q;
  logic [2:0] prologue_q;
  logic       fp_start;
  logic       fp_produce;
  logic       pass_end;

  logic [1:0] fp_slot;
  logic [1:0] fp_slot_q;
  logic [3:0] fp_position;
  logic [4:0] fp_symbol;
  chain_t     fp_next_at;
  logic [3:0] fp_next_position;
  logic       fp_next_exists;

  assign fp_slot          = fp_slot_q;
  assign fp_position      = position_of(sb_forward_q, fp_at_q.index, last_position);
  assign fp_symbol        = symbol_of(sb_forward_q, fp_at_q.symbol);
  assign fp_next_at       = fp_ahead_q[0];
  assign fp_next_position = position_of(sb_forward_q, fp_next_at.index, last_position);
  assign fp_next_exists   = (fp_lin_q + 9'd1 < chain_length_q);

  // Partial sums from the lanes, one per unknown, two in flight
  typedef enum logic [1:0] {
    PART_EMPTY   = 2'd0,
    PART_PENDING = 2'd1,
    PART_READY   = 2'd2
  } part_t;

  part_t       pt_state_q [2];
  logic [2:0]  pt_count_q [2];
  logic [75:0] pt_data_q  [2];

  logic        fp_part_usable;
  logic        fp_index;

  assign fp_index       = fp_lin_q[0];
  assign fp_part_usable = (pt_state_q[fp_index] == PART_READY) ||
                          (pt_state_q[fp_index] == PART_PENDING && pt_count_q[fp_index] == 3'd0);

  assign fp_start = sb_active && fp_run_q && (fp_phase_q == 3'd0) && (prologue_q == 3'd0) &&
                    (fp_lin_q < chain_length_q) && fp_part_usable;

  // ==========================================================================
  // Substitution: reads of the partial sums
  // ==========================================================================

  logic [8:0] pr_lin_q;
  chain_t     pr_at_q;
  logic       pr_empty_range;
  logic [1:0] pr_slot;
  logic       pr_go;
  logic       pr_read;

  // An unknown whose lane range is empty takes zero and needs no read.
  assign pr_empty_range = (pr_at_q.symbol == 6'd0) ? (pr_lin_q < 9'd2)
                                                   : ((order + 5'(pr_at_q.index)) < 5'd2);
  assign pr_slot        = slot_of(pr_at_q, groups_per_symbol);

  assign pr_go   = sb_active && (prologue_q == 3'd0) &&
                   (pr_lin_q < chain_length_q) && (pt_state_q[pr_lin_q[0]] == PART_EMPTY) &&
                   (pr_empty_range ||
                    (sl_valid_q[pr_slot] && sl_done_q[pr_slot] && sl_wait_q[pr_slot] == 3'd0 &&
                     produced_q + 9'd1 >= pr_lin_q));
  assign pr_read = pr_go && !pr_empty_range;

  // ==========================================================================
  // Substitution: op selection
  // ==========================================================================

  typedef enum logic [1:0] {
    OP_FACTOR  = 2'd0,
    OP_NORMAL  = 2'd1,
    OP_URGENT1 = 2'd2,
    OP_URGENT2 = 2'd3
  } op_kind_t;

  typedef struct packed {
    logic            valid;
    op_kind_t        kind;
    logic [1:0]      acc;
    logic [3:0]      mask;
    logic [3:0][1:0] bank;
    logic [1:0]      b_bank;
    logic            clear;
    logic            pivot;
  } op_entry_t;

  op_entry_t       op_new;
  logic [3:0]      op_p1_en;
  logic [3:0][8:0] op_p1_addr;

  // Urgent ops of the unknown now in the fast path
  chain_t     ug1_at;
  chain_t     ug2_at;
  logic       ug1_go;
  logic       ug2_go;
  logic [1:0] ug1_slot;
  logic [1:0] ug2_slot;
  logic [3:0] ug1_mask;
  logic [3:0] ug2_mask;
  logic [2:0] ug2_lanes;

  assign ug1_at   = fp_ahead_q[1];
  assign ug2_at   = fp_ahead_q[2];
  assign ug1_slot = slot_of(ug1_at, groups_per_symbol);
  assign ug2_slot = slot_of(ug2_at, groups_per_symbol);

  assign ug2_lanes = ((order - 5'(ug2_at.index)) >= 5'd4) ? 3'd4 : 3'(order - 5'(ug2_at.index));

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      ug1_mask[l] = (2'(l) >= ug1_at.index[1:0]) && ((5'(ug1_at.index & 4'hC) + 5'(l)) < order);
      ug2_mask[l] = (3'(l) < ug2_lanes);
    end
  end

  assign ug1_go = sb_active && (fp_phase_q == 3'd1) && (fp_lin_q + 9'd2 < chain_length_q) &&
                  (ug1_at.symbol - fp_at_q.symbol <= 6'd1);
  assign ug2_go = sb_active && (fp_phase_q == 3'd2) &&
                  (fp_lin_q + 9'd3 < chain_length_q) && (ug2_at.index[1:0] == 2'd0) &&
                  (ug2_at.symbol - fp_at_q.symbol <= 6'd1);

  // Normal ops, oldest group first. A group is ready when its next source
  // has been produced (sl_ready_q, set from the values of the next cycle).
  logic [3:0] ns_eligible;
  logic       ns_blocked;
  logic       ns_go;
  logic [1:0] ns_slot;

  // Urgent ops take the selection slots of phases 1 and 2 when they have lanes.
  assign ns_blocked = ug1_go || ug2_go;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ns_eligible[s] = sl_valid_q[s] && !sl_done_q[s] && sl_ready_q[s];
    end
    ns_go   = 1'b0;
    ns_slot = fp_slot;
    for (int k = 3; k >= 0; k--) begin
      if (ns_eligible[fp_slot + 2'(k)]) begin
        ns_go   = 1'b1;
        ns_slot = fp_slot + 2'(k);
      end
    end
    ns_go = ns_go && sb_active && !ns_blocked;
  end

  // One op selection a cycle, with its op_a reads on port 1 of the banks
  chain_t     sel_target;
  chain_t     sel_source;
  logic [3:0] sel_mask;
  logic [1:0] sel_slot;
  op_kind_t   sel_kind;
  logic       sel_go;

  always_comb begin
    sel_go     = 1'b0;
    sel_kind   = OP_NORMAL;
    sel_target = fp_at_q;
    sel_source = fp_at_q;
    sel_mask   = 4'd0;
    sel_slot   = 2'd0;
    if (ug1_go) begin
      sel_go     = 1'b1;
      sel_kind   = OP_URGENT1;
      sel_target = chain_t'({ug1_at.symbol, ug1_at.index & 4'hC});
      sel_mask   = ug1_mask;
      sel_slot   = ug1_slot;
    end else if (ug2_go) begin
      sel_go     = 1'b1;
      sel_kind   = OP_URGENT2;
      sel_target = ug2_at;
      sel_mask   = ug2_mask;
      sel_slot   = ug2_slot;
    end else if (ns_go) begin
      sel_go     = 1'b1;
      sel_kind   = OP_NORMAL;
      sel_target = sl_at_q[ns_slot];
      sel_source = sl_from_q[ns_slot];
      sel_mask   = 4'((5'd1 << sl_lanes_q[ns_slot]) - 5'd1);
      sel_slot   = ns_slot;
    end
  end

  chain_t [3:0]   lane_at;
  element_t [3:0] lane_element;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_at[l]      = chain_t'({sel_target.symbol, sel_target.index + 4'(l)});
      lane_element[l] = coefficient(sb_forward_q, lane_at[l].symbol, sel_source.symbol,
                                    position_of(sb_forward_q, lane_at[l].index, last_position),
                                    position_of(sb_forward_q, sel_source.index, last_position));
    end
  end

  always_comb begin
    op_new         = '0;
    op_p1_en       = 4'd0;
    op_p1_addr     = '0;
    op_new.b_bank  = op_b_bank;
    if (fz_select) begin
      op_new.valid = 1'b1;
      op_new.kind  = OP_FACTOR;
      op_new.acc   = fz_acc;
      op_new.mask  = fz_job.lanes;
      op_new.clear = fz_first;
      op_new.pivot = da_go && da_end && fz_job.diagonal;
      op_new.bank  = fz_lane_bank;
      op_p1_en     = fz_reads.a_en;
      op_p1_addr   = fz_reads.a_word;
    end else if (sb_active && sel_go) begin
      op_new.valid = 1'b1;
      op_new.kind  = sel_kind;
      op_new.acc   = sel_slot;
      op_new.mask  = sel_mask;
      for (int l = 0; l < 4; l++) begin
        op_new.bank[l] = lane_element[l].bank;
        if (sel_mask[l]) begin
          op_p1_en[lane_element[l].bank]   = 1'b1;
          op_p1_addr[lane_element[l].bank] = lane_element[l].word;
        end
      end
    end
  end

  // Reads of op_b for a normal op: the source unknown in u_resp
  logic [8:0] ns_source_word;
  chain_t     ns_source;

  assign ns_source      = sl_from_q[ns_slot];
  assign ns_source_word = {symbol_of(sb_forward_q, ns_source.symbol),
                           position_of(sb_forward_q, ns_source.index, last_position)};

  // ==========================================================================
  // Op pipeline: four cycles from selection to the lane command
  // ==========================================================================

  op_entry_t op_stage_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        op_stage_q[k] <= '0;
      end
    end else begin
      op_stage_q[0] <= op_new;
      for (int k = 1; k < 4; k++) begin
        op_stage_q[k] <= op_stage_q[k-1];
      end
    end
  end

  // ==========================================================================
  // Lane command
  // ==========================================================================

  op_entry_t  op_ready;
  logic [31:0] op_b_value;
  logic        op_clear;

  assign op_ready = op_stage_q[3];

  always_comb begin
    case (op_ready.kind)
      OP_FACTOR:  op_b_value = fact_p0_rdata[op_ready.b_bank];
      OP_NORMAL:  op_b_value = resp_p1_rdata;
      OP_URGENT1: op_b_value = scale_result;
      default:    op_b_value = scale_out_value;
    endcase
    if (op_ready.kind == OP_FACTOR) begin
      op_clear = op_ready.clear;
    end else begin
      op_clear = !sl_cleared_q[op_ready.acc];
    end
  end

  logic                   op_valid_q;
  logic [LANES-1:0][31:0] op_a_q;
  logic [31:0]            op_b_q;
  logic                   op_conj_a_q;
  logic                   op_conj_b_q;
  logic                   op_clear_q;
  logic [1:0]             op_acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_ready.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_ready.valid) begin
      for (int l = 0; l < LANES; l++) begin
        if (l < 4 && op_ready.mask[l % 4]) begin
          op_a_q[l] <= fact_p1_rdata[op_ready.bank[l % 4]];
        end else begin
          op_a_q[l] <= 32'd0;
        end
      end
      op_b_q      <= op_b_value;
      op_conj_a_q <= (op_ready.kind != OP_FACTOR) && !sb_forward_q;
      op_conj_b_q <= (op_ready.kind == OP_FACTOR);
      op_clear_q  <= op_clear;
      op_acc_q    <= op_ready.acc;
    end
  end

  assign lane_op_valid  = op_valid_q;
  assign lane_op_a      = op_a_q;
  assign lane_op_b      = {LANES{op_b_q}};
  assign lane_op_conj_a = op_conj_a_q;
  assign lane_op_conj_b = op_conj_b_q;
  assign lane_op_neg    = 1'b1;
  assign lane_op_clear  = op_clear_q;
  assign lane_op_acc    = op_acc_q;

  // Reads: a factorization read takes the full sum saturated to 32 bits, and
  // a partial sum of the substitution is read exact.
  logic       rd_valid_q;
  logic [1:0] rd_acc_q;
  logic       rd_exact_q;
  logic       rd_go;
  logic [1:0] rd_acc;
  logic       rd_partial;

  assign rd_partial = pr_read && !(rq_pop && !rq_top.zero);

  always_comb begin
    rd_go  = 1'b0;
    rd_acc = 2'd0;
    if (rq_pop && !rq_top.zero) begin
      rd_go  = 1'b1;
      rd_acc = rq_top.acc;
    end else if (pr_read) begin
      rd_go  = 1'b1;
      rd_acc = pr_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      rd_acc_q   <= 2'd0;
      rd_exact_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_go;
      if (rd_go) begin
        rd_acc_q   <= rd_acc;
        rd_exact_q <= rd_partial;
      end
    end
  end

  assign lane_rd_valid = rd_valid_q;
  assign lane_rd_acc   = rd_acc_q;
  assign lane_rd_shift = 5'd0;
  assign lane_rd_wide  = 1'b1;
  assign lane_rd_exact = rd_exact_q;

  // Arrival of substitution reads, seven cycles after the decision
  logic [6:0] rt_valid_q;
  logic       rt_index_q [7];
  logic [1:0] rt_lane_q  [7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 7; k++) begin
        rt_valid_q[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 6; k++) begin
        rt_valid_q[k] <= rt_valid_q[k+1];
      end
      rt_valid_q[6] <= rd_partial;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      rt_index_q[k] <= rt_index_q[k+1];
      rt_lane_q[k]  <= rt_lane_q[k+1];
    end
    rt_index_q[6] <= pr_lin_q[0];
    rt_lane_q[6]  <= pr_at_q.index[1:0];
  end

  // ==========================================================================
  // Substitution: prefetch of the next unknown
  // ==========================================================================

  // The coefficient of the fast path, the reciprocal and the right-hand side
  // of the next unknown are read while this one is computed.
  logic       pf_term_go;
  logic       pf_rho_go;
  logic       pf_first;
  chain_t     pf_at;
  logic [3:0] pf_position;
  logic [4:0] pf_symbol;
  element_t   pf_term;
  element_t   pf_rho;

  assign pf_first    = sb_active && (prologue_q == 3'd6);
  assign pf_term_go  = sb_active && (fp_phase_q == 3'd1) && fp_next_exists;
  assign pf_rho_go   = (sb_active && (fp_phase_q == 3'd2) && fp_next_exists) ||
                       pf_first;
  assign pf_at       = pf_first ? chain_t'(10'd0) : fp_next_at;
  assign pf_position = position_of(sb_forward_q, pf_at.index, last_position);
  assign pf_symbol   = symbol_of(sb_forward_q, pf_at.symbol);
  assign pf_term     = coefficient(sb_forward_q, fp_next_at.symbol, fp_at_q.symbol,
                                   fp_next_position, fp_position);
  assign pf_rho      = diagonal(pf_position, pf_symbol);

  logic       pf_init_go;
  logic [8:0] pf_mf_word;
  logic [8:0] pf_resp_word;

  assign pf_init_go   = pf_term_go || pf_first;
  assign pf_mf_word   = 9'(code_of[pf_position]) * 9'd22 + 9'(pf_symbol);
  assign pf_resp_word = {pf_symbol, pf_position};

  logic [3:0] pf_term_valid_q;
  logic [3:0] pf_rho_valid_q;
  logic [3:0] pf_init_valid_q;
  logic [1:0] pf_term_bank_q [4];
  logic [1:0] pf_rho_bank_q  [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_term_valid_q <= 4'd0;
      pf_rho_valid_q  <= 4'd0;
      pf_init_valid_q <= 4'd0;
    end else begin
      pf_term_valid_q <= {pf_term_valid_q[2:0], pf_term_go};
      pf_rho_valid_q  <= {pf_rho_valid_q[2:0], pf_rho_go};
      pf_init_valid_q <= {pf_init_valid_q[2:0], pf_init_go};
    end
  end

  always_ff @(posedge clk) begin
    pf_term_bank_q[0] <= pf_term.bank;
    pf_rho_bank_q[0]  <= pf_rho.bank;
    for (int k = 1; k < 4; k++) begin
      pf_term_bank_q[k] <= pf_term_bank_q[k-1];
      pf_rho_bank_q[k]  <= pf_rho_bank_q[k-1];
    end
  end

  function automatic logic [15:0] right_hand_side(input logic signed [31:0] value,
                                                  input logic [4:0]         shift);
    logic signed [32:0] rounded;
    if (shift == 5'd0) begin
      rounded = 33'(value);
    end else begin
      rounded = (33'(value) + (33'sd1 <<< (shift - 5'd1))) >>> shift;
    end
    return saturate16(34'(rounded));
  endfunction

  logic [31:0] term_q;
  logic [15:0] rho_mantissa_q;
  logic [4:0]  rho_exponent_q;
  logic [31:0] init_next_q;
  logic [31:0] init_q;

  always_ff @(posedge clk) begin
    if (pf_term_valid_q[3]) begin
      term_q <= fact_p0_rdata[pf_term_bank_q[3]];
    end
    if (pf_rho_valid_q[3]) begin
      rho_mantissa_q <= fact_p0_rdata[pf_rho_bank_q[3]][31:16];
      rho_exponent_q <= fact_p0_rdata[pf_rho_bank_q[3]][4:0];
    end
    if (pf_init_valid_q[3]) begin
      if (sb_forward_q) begin
        init_next_q <= {right_hand_side(mf_i_p1_rdata, cfg_s_z),
                        right_hand_side(mf_q_p1_rdata, cfg_s_z)};
      end else begin
        init_next_q <= resp_p0_rdata;
      end
    end
    if (fp_start) begin
      init_q <= init_next_q;
    end
  end

  // ==========================================================================
  // Substitution: fast path
  // ==========================================================================

  // F0-F1 multiply the last term, F2 adds it to the lane sum and takes the
  // coarse step, F3-F5 are the reciprocal multiply. The next unknown can
  // start in the cycle after F5, so an unknown takes six cycles.

  // The first factor is the coefficient, conjugated in backward substitution.
  // The first unknown of a pass has no such term. That case is kept in a
  // register, because its select fans out over the multiplier.
  assign product_valid = fp_start;
  assign product_a     = fp_no_term_q ? 32'd0 : term_q;
  assign product_b     = scale_out_value;

  // The lane sum of an unknown holds at most 31 products of 2^31, so its
  // exact 38-bit read loses nothing before the last term is taken off.
  logic [75:0]        f2_part;
  logic signed [38:0] f2_sum_real;
  logic signed [38:0] f2_sum_imag;

  assign f2_part     = pt_data_q[fp_index];
  assign f2_sum_real = 39'($signed(f2_part[75:38])) - 39'(product_real);
  assign f2_sum_imag = 39'($signed(f2_part[37:0])) - 39'(product_imag);

  logic        f3_valid_q;
  logic [31:0] f3_value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f3_valid_q <= 1'b0;
    end else begin
      f3_valid_q <= sb_active && (fp_phase_q == 3'd2);
    end
  end

  // The value loads in every cycle and f3_valid_q qualifies it, which keeps
  // an enable multiplexer off the end of the fast path's adder.
  always_ff @(posedge clk) begin
    f3_value_q <= {coarse(f2_sum_real, 17'($signed(init_q[31:16]))),
                   coarse(f2_sum_imag, 17'($signed(init_q[15:0])))};
  end

  assign fp_produce = sb_active && (fp_phase_q == 3'd5);
  assign pass_end   = fp_produce && (fp_lin_q + 9'd1 == chain_length_q);

  // Scaler input: factorization elements or the fast path
  always_comb begin
    if (sb_active) begin
      scale_in_valid = f3_valid_q;
      scale_in_value = f3_value_q;
      scale_mantissa = rho_mantissa_q;
      scale_exponent = rho_exponent_q;
      scale_in_tag   = '0;
    end else begin
      scale_in_valid = t_valid_q;
      scale_in_value = t_value_q;
      scale_mantissa = t_off_diagonal_q ? rho_job_mantissa_q : rsqrt_mantissa;
      scale_exponent = t_off_diagonal_q ? rho_job_exponent_q : rsqrt_exponent;
      scale_in_tag   = t_tag_q;
    end
  end

  assign rsqrt_in_valid = dacc_valid_q;
  assign rsqrt_dacc     = 64'(dacc_q);

  // ==========================================================================
  // Substitution: sequencing
  // ==========================================================================

  logic pass_setup;

  assign pass_setup = (fz_active && factor_done) || (pass_end && sb_forward_q);
  assign solve_done = pass_end && !sb_forward_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fp_phase_q   <= 3'd0;
      fp_run_q     <= 1'b0;
      fp_no_term_q <= 1'b1;
      prologue_q   <= 3'd0;
      sb_forward_q <= 1'b1;
    end else if (pass_setup) begin
      fp_phase_q   <= 3'd0;
      fp_run_q     <= 1'b1;
      fp_no_term_q <= 1'b1;
      prologue_q   <= 3'd6;
      sb_forward_q <= !(sb_active && sb_forward_q);
    end else if (sb_active) begin
      if (prologue_q != 3'd0) begin
        prologue_q <= prologue_q - 3'd1;
      end
      if (fp_start) begin
        fp_phase_q   <= 3'd1;
        fp_no_term_q <= (fp_lin_q == 9'd0);
      end else if (fp_phase_q == 3'd5) begin
        fp_phase_q   <= 3'd0;
        fp_no_term_q <= 1'b0;
      end else if (fp_phase_q != 3'd0) begin
        fp_phase_q <= fp_phase_q + 3'd1;
      end
    end else begin
      fp_run_q     <= 1'b0;
      sb_forward_q <= 1'b1;
    end
  end

  // Chain positions of the fast path, the partial reads and the allocation.
  // The three unknowns after the fast path's own are kept in registers that
  // move with it, to keep the chain wrap off the paths to the factor banks.
  always_ff @(posedge clk) begin
    if (pass_setup) begin
      fp_lin_q   <= 9'd0;
      fp_at_q    <= chain_t'(10'd0);
      fp_slot_q  <= 2'd0;
      for (int k = 0; k < 3; k++) begin
        fp_ahead_q[k] <= advance(chain_t'(10'd0), 2'(k + 1), order);
      end
      produced_q <= 9'd0;
      pr_lin_q   <= 9'd0;
      pr_at_q    <= chain_t'(10'd0);
      al_at_q    <= chain_t'(10'd0);
      al_first_q <= 9'd0;
      al_slot_q  <= 2'd0;
    end else if (sb_active) begin
      if (fp_produce) begin
        fp_lin_q      <= fp_lin_q + 9'd1;
        fp_at_q       <= fp_ahead_q[0];
        fp_slot_q     <= slot_of(fp_ahead_q[0], groups_per_symbol);
        fp_ahead_q[0] <= fp_ahead_q[1];
        fp_ahead_q[1] <= fp_ahead_q[2];
        fp_ahead_q[2] <= advance(fp_ahead_q[2], 2'd1, order);
        produced_q    <= produced_q + 9'd1;
      end
      if (pr_go) begin
        pr_lin_q <= pr_lin_q + 9'd1;
        pr_at_q  <= advance(pr_at_q, 2'd1, order);
      end
      if (allocate) begin
        al_first_q <= al_first_q + 9'(al_lanes);
        al_slot_q  <= al_slot_q + 2'd1;
        if (5'(al_at_q.index) + 5'd4 >= order) begin
          al_at_q <= chain_t'({al_at_q.symbol + 6'd1, 4'd0});
        end else begin
          al_at_q <= chain_t'({al_at_q.symbol, al_at_q.index + 4'd4});
        end
      end
    end
  end

  // Group slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        sl_valid_q[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (pass_setup || !sb_active) begin
          sl_valid_q[s] <= 1'b0;
        end else if (allocate && al_slot_q == 2'(s)) begin
          sl_valid_q[s] <= 1'b1;
        end else if (fp_produce && fp_slot == 2'(s) && fp_lin_q == sl_last_q[s]) begin
          sl_valid_q[s] <= 1'b0;
        end
      end
    end
  end

  // Group sources of the next cycle
  logic [3:0] sl_issue;
  logic [8:0] sl_source_next [4];
  logic [8:0] produced_next;

  assign produced_next = pass_setup                ? 9'd0 :
                         (sb_active && fp_produce) ? produced_q + 9'd1 : produced_q;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sl_issue[s] = ns_go && !fz_select && !ug1_go && !ug2_go && ns_slot == 2'(s);
      if (allocate && al_slot_q == 2'(s)) begin
        sl_source_next[s] = al_low;
      end else if (sl_issue[s]) begin
        sl_source_next[s] = sl_source_q[s] + 9'd1;
      end else begin
        sl_source_next[s] = sl_source_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      sl_source_q[s] <= sl_source_next[s];
      sl_ready_q[s]  <= sl_source_next[s] < produced_next;
      if (allocate && al_slot_q == 2'(s)) begin
        sl_last_q[s]    <= al_first_q + 9'(al_lanes) - 9'd1;
        sl_at_q[s]      <= al_at_q;
        sl_lanes_q[s]   <= al_lanes;
        sl_from_q[s]    <= al_from;
        sl_end_q[s]     <= al_first_q - 9'd4;
        sl_done_q[s]    <= !al_has_normal;
        sl_wait_q[s]    <= 3'd0;
        sl_cleared_q[s] <= 1'b0;
      end else begin
        if (sl_issue[s]) begin
          sl_from_q[s] <= advance(sl_from_q[s], 2'd1, order);
          if (sl_source_q[s] == sl_end_q[s]) begin
            sl_done_q[s] <= 1'b1;
            sl_wait_q[s] <= 3'd4;
          end
        end else if (sl_wait_q[s] != 3'd0) begin
          sl_wait_q[s] <= sl_wait_q[s] - 3'd1;
        end
        if (op_ready.valid && op_ready.kind != OP_FACTOR && op_ready.acc == 2'(s)) begin
          sl_cleared_q[s] <= 1'b1;
        end
      end
    end
  end

  // Partial sums
  logic [75:0] rt_data;

  assign rt_data = {lane_rd_ext[rt_lane_q[0]][11:6], lane_rd_data[rt_lane_q[0]][63:32],
                    lane_rd_ext[rt_lane_q[0]][5:0], lane_rd_data[rt_lane_q[0]][31:0]};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (pass_setup || !sb_active) begin
        pt_state_q[k] <= PART_EMPTY;
      end else if (pr_go && pr_lin_q[0] == 1'(k)) begin
        pt_state_q[k] <= pr_empty_range ? PART_READY : PART_PENDING;
        pt_count_q[k] <= 3'd5;
        if (pr_empty_range) begin
          pt_data_q[k] <= 76'd0;
        end
      end else begin
        if (rt_valid_q[0] && rt_index_q[0] == 1'(k)) begin
          pt_state_q[k] <= PART_READY;
          pt_data_q[k]  <= rt_data;
        end
        if (pt_count_q[k] != 3'd0) begin
          pt_count_q[k] <= pt_count_q[k] - 3'd1;
        end
        if (fp_phase_q == 3'd2 && fp_index == 1'(k)) begin
          pt_state_q[k] <= PART_EMPTY;
        end
      end
    end
  end

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  logic [3:0]       fact_p0_en_d;
  logic [3:0]       fact_p0_we_d;
  logic [3:0][8:0]  fact_p0_addr_d;
  logic [31:0]      fact_p0_wdata_d;

  // At most one bank is written in a cycle, so the banks share the write data.
  always_comb begin
    fact_p0_en_d    = 4'd0;
    fact_p0_we_d    = 4'd0;
    fact_p0_addr_d  = '0;
    fact_p0_wdata_d = scale_result;
    if (fz_select) begin
      fact_p0_en_d[op_b_bank]   = 1'b1;
      fact_p0_addr_d[op_b_bank] = fz_op_b_word;
    end
    if (fz_element_write) begin
      fact_p0_en_d[scale_result_tag[15:14]]   = 1'b1;
      fact_p0_we_d[scale_result_tag[15:14]]   = 1'b1;
      fact_p0_addr_d[scale_result_tag[15:14]] = scale_result_tag[13:5];
    end
    if (fz_diag_write) begin
      fact_p0_en_d[2'(diag_column_q) + 2'(diag_column_q)]    = 1'b1;
      fact_p0_we_d[2'(diag_column_q) + 2'(diag_column_q)]    = 1'b1;
      fact_p0_addr_d[2'(diag_column_q) + 2'(diag_column_q)]  =
        factor_word(1'b1, diag_row_q, diag_column_q, diag_column_q[3:2]);
      fact_p0_wdata_d = {rsqrt_mantissa, 11'd0, rsqrt_exponent};
    end
    if (pf_term_go) begin
      fact_p0_en_d[pf_term.bank]   = 1'b1;
      fact_p0_addr_d[pf_term.bank] = pf_term.word;
    end
    if (pf_rho_go) begin
      fact_p0_en_d[pf_rho.bank]   = 1'b1;
      fact_p0_addr_d[pf_rho.bank] = pf_rho.word;
    end
  end

  logic        resp_p0_en_d;
  logic        resp_p0_we_d;
  logic [8:0]  resp_p0_addr_d;
  logic [31:0] resp_p0_wdata_d;
  logic        resp_p1_en_d;
  logic [8:0]  resp_p1_addr_d;

  always_comb begin
    resp_p0_en_d    = 1'b0;
    resp_p0_we_d    = 1'b0;
    resp_p0_addr_d  = 9'd0;
    resp_p0_wdata_d = 32'd0;
    resp_p1_en_d    = 1'b0;
    resp_p1_addr_d  = 9'd0;
    if (fz_diag_write) begin
      resp_p0_en_d    = 1'b1;
      resp_p0_we_d    = 1'b1;
      resp_p0_addr_d  = RHO_SCRATCH + 9'(diag_column_q);
      resp_p0_wdata_d = {rsqrt_mantissa, 11'd0, rsqrt_exponent};
    end
    if (fp_produce) begin
      resp_p0_en_d    = 1'b1;
      resp_p0_we_d    = 1'b1;
      resp_p0_addr_d  = {fp_symbol, fp_position};
      resp_p0_wdata_d = scale_result;
    end
    if (pf_init_go && !sb_forward_q) begin
      resp_p0_en_d   = 1'b1;
      resp_p0_addr_d = pf_resp_word;
    end
    if (ahead_valid && ahead_off_diagonal && el_lane_q[4] == 2'd0) begin
      resp_p1_en_d   = 1'b1;
      resp_p1_addr_d = RHO_SCRATCH + 9'(ahead_column);
    end
    if (op_new.valid && op_new.kind == OP_NORMAL) begin
      resp_p1_en_d   = 1'b1;
      resp_p1_addr_d = ns_source_word;
    end
  end

  logic [3:0]  fact_p0_en_q;
  logic [3:0]  fact_p0_we_q;
  logic [3:0][8:0]  fact_p0_addr_q;
  logic [31:0]      fact_p0_wdata_q;
  logic [3:0]  fact_p1_en_q;
  logic [3:0][8:0]  fact_p1_addr_q;
  logic        resp_p0_en_q;
  logic        resp_p0_we_q;
  logic [8:0]  resp_p0_addr_q;
  logic [31:0] resp_p0_wdata_q;
  logic        resp_p1_en_q;
  logic [8:0]  resp_p1_addr_q;
  logic        corr_p0_en_q;
  logic [8:0]  corr_p0_addr_q;
  logic        mf_p1_en_q;
  logic [8:0]  mf_p1_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fact_p0_en_q <= 4'd0;
      fact_p0_we_q <= 4'd0;
      fact_p1_en_q <= 4'd0;
      resp_p0_en_q <= 1'b0;
      resp_p0_we_q <= 1'b0;
      resp_p1_en_q <= 1'b0;
      corr_p0_en_q <= 1'b0;
      mf_p1_en_q   <= 1'b0;
    end else begin
      fact_p0_en_q <= fact_p0_en_d;
      fact_p0_we_q <= fact_p0_we_d;
      fact_p1_en_q <= op_p1_en;
      resp_p0_en_q <= resp_p0_en_d;
      resp_p0_we_q <= resp_p0_we_d;
      resp_p1_en_q <= resp_p1_en_d;
      corr_p0_en_q <= ahead_valid;
      mf_p1_en_q   <= pf_init_go && sb_forward_q;
    end
  end

  always_ff @(posedge clk) begin
    fact_p0_addr_q  <= fact_p0_addr_d;
    fact_p0_wdata_q <= fact_p0_wdata_d;
    fact_p1_addr_q  <= op_p1_addr;
    resp_p0_addr_q  <= resp_p0_addr_d;
    resp_p0_wdata_q <= resp_p0_wdata_d;
    resp_p1_addr_q  <= resp_p1_addr_d;
    corr_p0_addr_q  <= ahead_corr_word;
    mf_p1_addr_q    <= pf_mf_word;
  end

  assign fact_p0_en    = fact_p0_en_q;
  assign fact_p0_we    = fact_p0_we_q;
  assign fact_p0_addr  = fact_p0_addr_q;
  assign fact_p0_wdata = {4{fact_p0_wdata_q}};
  assign fact_p1_en    = fact_p1_en_q;
  assign fact_p1_addr  = fact_p1_addr_q;

  assign resp_p0_en    = resp_p0_en_q;
  assign resp_p0_we    = resp_p0_we_q;
  assign resp_p0_addr  = resp_p0_addr_q;
  assign resp_p0_wdata = resp_p0_wdata_q;
  assign resp_p1_en    = resp_p1_en_q;
  assign resp_p1_addr  = resp_p1_addr_q;

  assign corr_p0_en    = corr_p0_en_q;
  assign corr_p0_we    = 1'b0;
  assign corr_p0_addr  = corr_p0_addr_q;
  assign corr_p0_wdata = 32'd0;
  assign corr_p1_en    = 1'b0;
  assign corr_p1_addr  = 9'd0;

  assign mf_i_p0_en    = 1'b0;
  assign mf_i_p0_we    = 1'b0;
  assign mf_i_p0_addr  = 9'd0;
  assign mf_i_p0_wdata = 32'd0;
  assign mf_i_p1_en    = mf_p1_en_q;
  assign mf_i_p1_addr  = mf_p1_addr_q;
  assign mf_q_p0_en    = 1'b0;
  assign mf_q_p0_we    = 1'b0;
  assign mf_q_p0_addr  = 9'd0;
  assign mf_q_p0_wdata = 32'd0;
  assign mf_q_p1_en    = mf_p1_en_q;
  assign mf_q_p1_addr  = mf_p1_addr_q;

  // ==========================================================================
  // Soft symbols
  // ==========================================================================

  logic        solution_valid_q;
  logic [3:0]  solution_position_q;
  logic [4:0]  solution_symbol_q;
  logic [31:0] solution_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solution_valid_q <= 1'b0;
    end else begin
      solution_valid_q <= fp_produce && !sb_forward_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fp_produce) begin
      solution_position_q <= fp_position;
      solution_symbol_q   <= fp_symbol;
      solution_data_q     <= scale_result;
    end
  end

  assign solution_valid    = solution_valid_q;
  assign solution_position = solution_position_q;
  assign solution_symbol   = solution_symbol_q;
  assign solution_data     = solution_data_q;

  // ==========================================================================
  // Pivot loop monitor
  // ==========================================================================

  // Cycles from the last op of a diagonal in the lane's accumulate stage to
  // the store of the first element below it. The first diagonal of row 0 has
  // no terms, so its loop is not timed. The mark follows the last op from
  // the cycle before the lane command to the accumulate stage.
  localparam int MARK_STAGES = jd_pkg::LANE_ACCUMULATE + 1;

  logic [MARK_STAGES-1:0] loop_mark_q;
  logic [3:0]             loop_count_q;
  logic                   loop_running_q;
  logic [3:0]             loop_worst_q;
  logic                   loop_start;
  logic                   loop_end;

  assign loop_start = loop_mark_q[MARK_STAGES-1];
  assign loop_end   = fz_element_write && scale_result_tag[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_mark_q    <= '0;
      loop_running_q <= 1'b0;
      loop_count_q   <= 4'd0;
      loop_worst_q   <= 4'd0;
    end else begin
      loop_mark_q <= {loop_mark_q[MARK_STAGES-2:0], op_ready.valid && op_ready.pivot};
      if (loop_start) begin
        loop_running_q <= 1'b1;
        loop_count_q   <= 4'd1;
      end else if (loop_end) begin
        loop_running_q <= 1'b0;
        if (loop_count_q > loop_worst_q) begin
          loop_worst_q <= loop_count_q;
        end
      end else if (loop_running_q && loop_count_q != 4'd15) begin
        loop_count_q <= loop_count_q + 4'd1;
      end
    end
  end

  assign loop_worst = loop_worst_q;

  // verilator lint_off SYNCASYNCNET
  pivot_loop_bound : assert property (@(posedge clk) disable iff (!rst_n)
    loop_end |-> loop_running_q && loop_count_q <= 4'd9);
  // verilator lint_on SYNCASYNCNET

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Reads asked of each factor bank in a cycle, against its two ports
  logic [3:0][2:0] bank_reads;

  always_comb begin
    bank_reads = '0;
    if (op_new.valid) begin
      for (int l = 0; l < 4; l++) begin
        if (op_new.mask[l]) begin
          bank_reads[op_new.bank[l]] = bank_reads[op_new.bank[l]] + 3'd1;
        end
      end
    end
    if (fz_select) begin
      bank_reads[op_b_bank] = bank_reads[op_b_bank] + 3'd1;
    end
    if (pf_term_go) begin
      bank_reads[pf_term.bank] = bank_reads[pf_term.bank] + 3'd1;
    end
    if (pf_rho_go) begin
      bank_reads[pf_rho.bank] = bank_reads[pf_rho.bank] + 3'd1;
    end
    for (int b = 0; b < 4; b++) begin
      if (fact_p0_we_d[b]) begin
        bank_reads[b] = bank_reads[b] + 3'd1;
      end
    end
  end

  // A read never puts an element on a finishing slot still in use.
  logic slot_taken;

  always_comb begin
    slot_taken = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (rq_pop && rq_top.lanes[l] && element_slot(rq_top.diagonal, l) + 1 < EL_SLOTS &&
          el_valid_q[element_slot(rq_top.diagonal, l) + 1]) begin
        slot_taken = 1'b1;
      end
    end
  end

  // verilator lint_off SYNCASYNCNET
  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    bank_ports : assert property (@(posedge clk) disable iff (!rst_n)
      bank_reads[b] <= 3'd2);
  end

  // The lanes of one op read four different banks.
  lane_banks : assert property (@(posedge clk) disable iff (!rst_n)
    op_new.valid |-> $countones(op_p1_en) == $countones(op_new.mask));

  urgent_target : assert property (@(posedge clk) disable iff (!rst_n)
    (ug1_go && ug1_mask != 4'd0) |-> sl_valid_q[ug1_slot]);

  one_factor_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(fz_diag_write && fz_element_write));

  element_slot_free : assert property (@(posedge clk) disable iff (!rst_n)
    !slot_taken);

  // Registers kept to shorten paths
  solve_flag : assert property (@(posedge clk) disable iff (!rst_n)
    solve_q == (state_q == SOLVE));

  fast_path_no_term : assert property (@(posedge clk) disable iff (!rst_n)
    sb_active |-> fp_no_term_q == (fp_lin_q == 9'd0));

  fast_path_ahead : assert property (@(posedge clk) disable iff (!rst_n)
    sb_active |-> fp_ahead_q[0] == advance(fp_at_q, 2'd1, order) &&
                  fp_ahead_q[1] == advance(fp_at_q, 2'd2, order) &&
                  fp_ahead_q[2] == advance(fp_at_q, 2'd3, order) &&
                  fp_slot_q == slot_of(fp_at_q, groups_per_symbol));

  for (genvar s = 0; s < 4; s++) begin : g_slot_check
    group_ready : assert property (@(posedge clk) disable iff (!rst_n)
      (sb_active && sl_valid_q[s]) |-> sl_ready_q[s] == (sl_source_q[s] < produced_q));
  end
  // verilator lint_on SYNCASYNCNET

endmodule
