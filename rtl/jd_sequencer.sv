// ============================================================================
// jd_sequencer.sv: slot schedule and front-end phases
// ============================================================================

module jd_sequencer #(
  parameter int LANES = jd_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Slot
  input  logic                   slot_strobe,
  output logic                   slot_busy,

  // Configuration
  input  logic [15:0]            cfg_code_en,
  input  logic [4:0]             cfg_s_t,
  input  logic [4:0]             cfg_s_y,

  // Sample intake
  input  logic                   strobe_block,
  output logic                   slot_ending,
  output logic                   win_read,
  output logic [8:0]             win_index,
  input  logic [LANES-1:0][31:0] win_data,
  input  logic [8:0]             win_head,
  output logic                   win_release,

  // Response generator
  output logic                   gen_start,
  output logic [2:0]             gen_antenna,
  input  logic                   gen_busy,
  output logic                   gen_clk_en,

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
  output logic [8:0]             resp_p0_addr,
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
  output logic                   corr_p1_en,
  output logic [8:0]             corr_p1_addr,
  input  logic [31:0]            corr_p1_rdata,

  // Back end
  output logic                   be_start,
  output logic                   be_field,
  input  logic                   be_done,

  // Registers
  output logic                   ev_strobe_busy,
  output logic                   ev_strobe_drain,
  output logic                   slot_done,
  output logic [31:0]            slot_cycles,
  output logic                   status_field
);

  // ==========================================================================
  // Slot state
  // ==========================================================================

  typedef enum logic [2:0] {
    SLOT_IDLE     = 3'd0,
    SLOT_GEN      = 3'd1,
    SLOT_GEN_WAIT = 3'd2,
    SLOT_BLOCKS   = 3'd3,
    SLOT_DRAIN    = 3'd4,
    SLOT_BACK     = 3'd5
  } slot_state_t;

  slot_state_t slot_state_q;
  logic        field_q;
  logic [2:0]  antenna_q;
  logic        own_q;
  logic        be_start_q;
  logic        any_code;
  logic        accept;
  logic        blocks_start;
  logic        blocks_done;
  logic        drained;
  logic        last_antenna;

  assign any_code     = (cfg_code_en != 16'd0);
  assign accept       = slot_strobe & ~slot_busy & ~strobe_block;
  assign blocks_start = (slot_state_q == SLOT_GEN_WAIT) & ~gen_busy;
  assign last_antenna = (antenna_q == 3'd7);

  // The slot ends after the second field's last symbol, after the last sample
  // when no code is active, and once right after reset, where slot_busy was
  // set by the reset itself.
  assign slot_ending = (slot_busy & (slot_state_q == SLOT_IDLE))
                     | ((slot_state_q == SLOT_BACK) & be_done & field_q)
                     | ((slot_state_q == SLOT_DRAIN) & drained & field_q & ~any_code);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 1'b1;
    end else if (slot_busy) begin
      slot_busy <= ~slot_ending;
    end else begin
      slot_busy <= accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state_q <= SLOT_IDLE;
      field_q      <= 1'b0;
      antenna_q    <= 3'd0;
      own_q        <= 1'b0;
      be_start_q   <= 1'b0;
    end else begin
      be_start_q <= 1'b0;
      unique case (slot_state_q)
        SLOT_IDLE: begin
          if (accept) begin
            slot_state_q <= SLOT_GEN;
            field_q      <= 1'b0;
            antenna_q    <= 3'd0;
            own_q        <= 1'b1;
          end
        end
        SLOT_GEN: begin
          slot_state_q <= SLOT_GEN_WAIT;
        end
        SLOT_GEN_WAIT: begin
          if (!gen_busy) begin
            slot_state_q <= SLOT_BLOCKS;
          end
        end
        // The next antenna's response generation overlaps the write-back of
        // the last block, which it does not touch.
        SLOT_BLOCKS: begin
          if (blocks_done) begin
            if (last_antenna) begin
              slot_state_q <= SLOT_DRAIN;
            end else begin
              antenna_q    <= antenna_q + 3'd1;
              slot_state_q <= SLOT_GEN;
            end
          end
        end
        SLOT_DRAIN: begin
          if (drained) begin
            if (any_code) begin
              own_q        <= 1'b0;
              be_start_q   <= 1'b1;
              slot_state_q <= SLOT_BACK;
            end else if (!field_q) begin
              field_q      <= 1'b1;
              antenna_q    <= 3'd0;
              slot_state_q <= SLOT_GEN;
            end else begin
              own_q        <= 1'b0;
              slot_state_q <= SLOT_IDLE;
            end
          end
        end
        SLOT_BACK: begin
          if (be_done) begin
            if (!field_q) begin
              field_q      <= 1'b1;
              antenna_q    <= 3'd0;
              own_q        <= 1'b1;
              slot_state_q <= SLOT_GEN;
            end else begin
              slot_state_q <= SLOT_IDLE;
            end
          end
        end
        default: begin
          slot_state_q <= SLOT_IDLE;
        end
      endcase
    end
  end

  assign own          = own_q;
  assign be_start     = be_start_q;
  assign be_field     = field_q;
  assign status_field = field_q;
  assign gen_start    = (slot_state_q == SLOT_GEN);
  assign gen_antenna  = antenna_q;
  assign gen_clk_en   = gen_start | gen_busy;

  // ==========================================================================
  // Events and cycle count
  // ==========================================================================

  logic [31:0] cycle_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_strobe_busy  <= 1'b0;
      ev_strobe_drain <= 1'b0;
      slot_done       <= 1'b0;
      slot_cycles     <= '0;
      cycle_count_q   <= '0;
    end else begin
      ev_strobe_busy  <= slot_strobe & slot_busy;
      ev_strobe_drain <= slot_strobe & ~slot_busy & strobe_block;
      slot_done       <= slot_busy & slot_ending & (slot_state_q != SLOT_IDLE);
      if (accept) begin
        cycle_count_q <= 32'd1;
      end else if (slot_busy && !slot_ending) begin
        cycle_count_q <= cycle_count_q + 32'd1;
      end
      if (slot_busy && slot_ending && slot_state_q != SLOT_IDLE) begin
        slot_cycles <= cycle_count_q;
      end
    end
  end

  // ==========================================================================
  // Block stream
  // ==========================================================================

  // Every block is a 4 x 4 outer product: lane l takes one operand for the
  // whole step, accumulator c takes one broadcast operand in cycle c of the
  // step. Kinds:
  //   T0      lanes codes 4x+l, accumulators codes 4y+c, chips 0..30
  //   T1      lanes chips 16..30 of 4x+l, accumulators chips 0..14 of 4y+c
  //   MF      lanes symbols 4g+l, accumulators codes 4y+c
  //   MF_PAIR symbols 20 and 21 on lanes 0-1 (codes 4y+c) and 2-3 (codes 4x+c)
  typedef enum logic [1:0] {
    KIND_T0      = 2'd0,
    KIND_T1      = 2'd1,
    KIND_MF      = 2'd2,
    KIND_MF_PAIR = 2'd3
  } kind_t;

  typedef enum logic [1:0] {
    BLOCK_IDLE      = 2'd0,
    BLOCK_PROLOGUE  = 2'd1,
    BLOCK_STEP      = 2'd2,
    BLOCK_GROUP_END = 2'd3
  } block_state_t;

  typedef struct packed {
    kind_t      kind;
    logic [1:0] x;
    logic [1:0] y;
    logic [2:0] group;
    logic       second;
  } block_t;

  localparam int PROLOGUE_CYCLES = 6;

  logic [3:0] group_active;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_active[group] = |cfg_code_en[4*group +: 4];
    end
  end

  // Lowest active code group above the given one, or the lowest of all
  function automatic logic [2:0] next_group(input logic [3:0] active,
                                            input logic [1:0] after,
                                            input logic       from_start);
    logic [2:0] found;
    found = 3'b100;
    for (int group = 3; group >= 0; group--) begin
      if (active[group] && (from_start || 2'(group) > after)) begin
        found = 3'(group);
      end
    end
    return found;
  endfunction

  block_state_t block_state_q;
  block_t       block_q;
  logic [2:0]   prologue_q;
  logic [4:0]   step_q;
  logic [1:0]   cycle_q;
  logic [2:0]   release_pending_q;

  logic         is_corr;
  logic         is_pair;
  logic [4:0]   last_step;
  logic         step_last;
  logic [8:0]   needed;
  logic         stall;
  logic [8:0]   group_bound;
  logic         group_ready;

  assign is_corr     = (block_q.kind == KIND_T0) | (block_q.kind == KIND_T1);
  assign is_pair     = (block_q.kind == KIND_MF_PAIR);
  assign last_step   = (block_q.kind == KIND_T1) ? 5'd14 : 5'd30;
  assign step_last   = (step_q == last_step);
  assign needed      = is_pair ? (9'd336 + 9'(step_q))
                               : ({block_q.group, 6'd0} + 9'd48 + 9'(step_q));
  assign stall       = ~is_corr & (cycle_q == 2'd0) & (win_head <= needed);
  assign group_bound = (block_q.group == 3'd5) ? 9'(jd_pkg::ANTENNA_SAMPLES)
                                               : {block_q.group + 3'd1, 6'd0};
  assign group_ready = (win_head >= group_bound) & (release_pending_q == 3'd0) & ~win_release;

  logic [2:0]   first_group;
  logic [2:0]   after_x;
  logic [2:0]   after_y;
  logic [2:0]   after_first;
  logic [2:0]   pair_next;
  logic [2:0]   after_pair_next;
  block_t       next_block;
  logic         next_is_group_end;

  assign first_group     = next_group(group_active, 2'd0, 1'b1);
  assign after_x         = next_group(group_active, block_q.x, 1'b0);
  assign after_y         = next_group(group_active, block_q.y, 1'b0);
  assign after_first     = next_group(group_active, first_group[1:0], 1'b0);
  assign pair_next       = block_q.second ? after_x : 3'b100;
  assign after_pair_next = next_group(group_active, pair_next[1:0], 1'b0);

  // Successor of the current block or group end
  always_comb begin
    next_block        = block_q;
    next_is_group_end = 1'b0;
    if (block_state_q == BLOCK_GROUP_END) begin
      next_block.group = block_q.group + 3'd1;
      if (first_group[2]) begin
        next_is_group_end = 1'b1;
      end else if (block_q.group == 3'd4) begin
        next_block.kind   = KIND_MF_PAIR;
        next_block.y      = first_group[1:0];
        next_block.x      = after_first[1:0];
        next_block.second = ~after_first[2];
      end else begin
        next_block.kind = KIND_MF;
        next_block.y    = first_group[1:0];
      end
    end else begin
      unique case (block_q.kind)
        KIND_T0: begin
          if (!after_y[2]) begin
            next_block.y = after_y[1:0];
          end else if (!after_x[2]) begin
            next_block.x = after_x[1:0];
            next_block.y = after_x[1:0];
          end else begin
            next_block.kind = KIND_T1;
            next_block.x    = first_group[1:0];
            next_block.y    = first_group[1:0];
          end
        end
        KIND_T1: begin
          if (!after_y[2]) begin
            next_block.y = after_y[1:0];
          end else if (!after_x[2]) begin
            next_block.x = after_x[1:0];
            next_block.y = first_group[1:0];
          end else begin
            next_block.kind  = KIND_MF;
            next_block.group = 3'd0;
            next_block.y     = first_group[1:0];
          end
        end
        KIND_MF: begin
          if (!after_y[2]) begin
            next_block.y = after_y[1:0];
          end else begin
            next_is_group_end = 1'b1;
          end
        end
        default: begin
          if (!pair_next[2]) begin
            next_block.y      = pair_next[1:0];
            next_block.x      = after_pair_next[1:0];
            next_block.second = ~after_pair_next[2];
          end else begin
            next_is_group_end = 1'b1;
          end
        end
      endcase
    end
  end

  // First block of an antenna
  block_t start_block;

  always_comb begin
    start_block        = '0;
    start_block.x      = first_group[1:0];
    start_block.y      = first_group[1:0];
    start_block.kind   = field_q ? KIND_MF : KIND_T0;
  end

  // ==========================================================================
  // Request stage
  // ==========================================================================

  logic issue;

  assign issue = (block_state_q == BLOCK_STEP) & ~stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_state_q     <= BLOCK_IDLE;
      release_pending_q <= '0;
      win_release       <= 1'b0;
    end else begin
      win_release <= (release_pending_q != 3'd0);
      if (release_pending_q != 3'd0) begin
        release_pending_q <= release_pending_q - 3'd1;
      end
      unique case (block_state_q)
        BLOCK_IDLE: begin
          if (blocks_start) begin
            block_state_q <= first_group[2] ? BLOCK_GROUP_END : BLOCK_PROLOGUE;
          end
        end
        BLOCK_PROLOGUE: begin
          if (prologue_q == 3'(PROLOGUE_CYCLES - 1)) begin
            block_state_q <= BLOCK_STEP;
          end
        end
        BLOCK_STEP: begin
          if (issue && step_last && cycle_q == 2'd3) begin
            block_state_q <= next_is_group_end ? BLOCK_GROUP_END : BLOCK_PROLOGUE;
          end
        end
        default: begin
          if (group_ready) begin
            release_pending_q <= (block_q.group == 3'd5) ? 3'd3 : 3'd4;
            if (block_q.group == 3'd5) begin
              block_state_q <= BLOCK_IDLE;
            end else begin
              block_state_q <= next_is_group_end ? BLOCK_GROUP_END : BLOCK_PROLOGUE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    unique case (block_state_q)
      BLOCK_IDLE: begin
        block_q    <= start_block;
        prologue_q <= '0;
        step_q     <= '0;
        cycle_q    <= '0;
      end
      BLOCK_PROLOGUE: begin
        prologue_q <= prologue_q + 3'd1;
      end
      BLOCK_STEP: begin
        if (issue) begin
          cycle_q <= cycle_q + 2'd1;
          if (cycle_q == 2'd3) begin
            if (step_last) begin
              step_q     <= '0;
              prologue_q <= '0;
              block_q    <= next_block;
            end else begin
              step_q <= step_q + 5'd1;
            end
          end
        end
      end
      default: begin
        if (group_ready) begin
          prologue_q <= '0;
          block_q    <= next_block;
        end
      end
    endcase
  end

  assign blocks_done = (block_state_q == BLOCK_GROUP_END) & group_ready & (block_q.group == 3'd5);

  // Operand reads. Port 1 gives the broadcast operand of this cycle. Port 0
  // fetches the lane operand of the next step for the correlation (in the
  // prologue for the first step), or the second broadcast operand of a pair.
  logic       a_read;
  logic [1:0] a_lane;
  logic [4:0] a_chip;

  always_comb begin
    a_read = 1'b0;
    a_lane = cycle_q;
    a_chip = (block_q.kind == KIND_T1) ? (step_q + 5'd17) : (step_q + 5'd1);
    if (block_state_q == BLOCK_PROLOGUE) begin
      a_read = is_corr & (prologue_q < 3'd4);
      a_lane = prologue_q[1:0];
      a_chip = (block_q.kind == KIND_T1) ? 5'd16 : 5'd0;
    end else if (issue) begin
      a_read = is_corr & ~step_last;
    end
  end

  assign resp_p1_en   = issue;
  assign resp_p1_addr = {block_q.y, cycle_q, step_q};
  assign resp_p0_en   = a_read | (issue & is_pair & block_q.second);
  assign resp_p0_addr = is_pair ? {block_q.x, cycle_q, step_q} : {block_q.x, a_lane, a_chip};

  // ==========================================================================
  // Operand pipeline
  // ==========================================================================

  typedef struct packed {
    logic       op;
    logic       a_read;
    logic [1:0] a_lane;
    logic [1:0] cycle;
    logic       first;
    logic       last;
    block_t     block;
  } item_t;

  item_t request_item;
  item_t item_1;
  item_t item_2;
  item_t item_3;

  always_comb begin
    request_item        = '0;
    request_item.op     = issue;
    request_item.a_read = a_read;
    request_item.a_lane = a_lane;
    request_item.cycle  = cycle_q;
    request_item.first  = (step_q == 5'd0);
    request_item.last   = step_last;
    request_item.block  = block_q;
  end

  logic [4:0] step_1;
  logic [4:0] step_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_1 <= '0;
      item_2 <= '0;
      item_3 <= '0;
    end else begin
      item_1 <= request_item;
      item_2 <= item_1;
      item_3 <= item_2;
    end
  end

  always_ff @(posedge clk) begin
    step_1 <= step_q;
    step_2 <= step_1;
  end

  // Window read two cycles after the request, so the samples arrive with
  // the broadcast operand of the step's first cycle.
  logic item_2_mf;

  assign item_2_mf = (item_2.block.kind == KIND_MF) | (item_2.block.kind == KIND_MF_PAIR);
  assign win_read  = item_2.op & item_2_mf & (item_2.cycle == 2'd0);
  assign win_index = (item_2.block.kind == KIND_MF_PAIR) ? (9'd320 + 9'(step_2))
                                                        : ({item_2.block.group, 6'd0} + 9'(step_2));

  // Lane operands of the next step
  logic [3:0][31:0] shadow_q;

  always_ff @(posedge clk) begin
    if (item_3.a_read) begin
      shadow_q[item_3.a_lane] <= resp_p0_rdata;
    end
  end

  logic item_3_corr;
  logic item_3_pair;

  assign item_3_corr = (item_3.block.kind == KIND_T0) | (item_3.block.kind == KIND_T1);
  assign item_3_pair = (item_3.block.kind == KIND_MF_PAIR);

  // The correlation conjugates the lane operand, the matched filter the
  // broadcast one.
  logic op_corr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_op_valid <= 1'b0;
    end else begin
      lane_op_valid <= item_3.op;
    end
  end

  assign lane_op_conj_a = op_corr_q;
  assign lane_op_conj_b = ~op_corr_q;
  assign lane_op_neg    = 1'b0;

  always_ff @(posedge clk) begin
    if (item_3.op) begin
      lane_op_acc   <= item_3.cycle;
      lane_op_clear <= item_3.first;
      op_corr_q     <= item_3_corr;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane >= 4) begin
          lane_op_b[lane] <= '0;
        end else if (item_3_pair && lane >= 2) begin
          lane_op_b[lane] <= resp_p0_rdata;
        end else begin
          lane_op_b[lane] <= resp_p1_rdata;
        end
      end
      if (item_3.cycle == 2'd0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane >= 4) begin
            lane_op_a[lane] <= '0;
          end else if (item_3_corr) begin
            lane_op_a[lane] <= shadow_q[lane];
          end else if (item_3_pair && lane >= 2) begin
            lane_op_a[lane] <= win_data[lane-2];
          end else begin
            lane_op_a[lane] <= win_data[lane];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Accumulator reads and write-back
  // ==========================================================================

  // Accumulator c is read 1 + 4c cycles after the block's last op on
  // accumulator 0, so the four lane results of one read are written one a
  // cycle before the next read replaces them. The next block clears
  // accumulator c no earlier than its read, which sets PROLOGUE_CYCLES.
  localparam int STORE_START = jd_pkg::LANE_READ_LATENCY + 1;
  localparam int FETCH_START = STORE_START - jd_pkg::SRAM_READ_LATENCY - 1;
  localparam int WRITE_END   = STORE_START + 15;

  logic        writeback_q;
  logic [4:0]  writeback_timer_q;
  block_t      writeback_block_q;
  logic        writeback_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_q       <= 1'b0;
      writeback_timer_q <= '0;
    end else if (item_3.op && item_3.last && item_3.cycle == 2'd0) begin
      writeback_q       <= 1'b1;
      writeback_timer_q <= '0;
    end else if (writeback_q) begin
      writeback_timer_q <= writeback_timer_q + 5'd1;
      if (writeback_timer_q == 5'(WRITE_END)) begin
        writeback_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_3.op && item_3.last && item_3.cycle == 2'd0) begin
      writeback_block_q         <= item_3.block;
      writeback_first_q <= (antenna_q == 3'd0);
    end
  end

  logic writeback_corr;

  assign writeback_corr = (writeback_block_q.kind == KIND_T0) | (writeback_block_q.kind == KIND_T1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_rd_valid <= 1'b0;
    end else begin
      lane_rd_valid <= writeback_q & (writeback_timer_q[1:0] == 2'd0) & (writeback_timer_q < 5'd13);
    end
  end

  always_ff @(posedge clk) begin
    lane_rd_acc   <= writeback_timer_q[3:2];
    lane_rd_shift <= writeback_corr ? cfg_s_t : cfg_s_y;
    lane_rd_wide  <= ~writeback_corr;
  end

  // Element of accumulator c, lane l of the block being written back
  function automatic logic element_written(input kind_t       kind,
                                           input logic [1:0]  x,
                                           input logic [1:0]  y,
                                           input logic        second,
                                           input logic [15:0] code_en,
                                           input logic [1:0]  acc,
                                           input logic [1:0]  lane);
    logic [3:0] row_code;
    logic [3:0] column_code;
    row_code    = {x, lane};
    column_code = {y, acc};
    unique case (kind)
      KIND_T0: begin
        return code_en[row_code] & code_en[column_code] & ((x != y) | (lane <= acc));
      end
      KIND_T1: begin
        return code_en[row_code] & code_en[column_code];
      end
      KIND_MF: begin
        return code_en[column_code];
      end
      default: begin
        if (lane[1]) begin
          return second & code_en[{x, acc}];
        end
        return code_en[column_code];
      end
    endcase
  endfunction

  function automatic logic [8:0] element_address(input kind_t      kind,
                                                 input logic [1:0] x,
                                                 input logic [1:0] y,
                                                 input logic [2:0] group,
                                                 input logic [1:0] acc,
                                                 input logic [1:0] lane);
    logic [8:0] row_code;
    logic [8:0] column_code;
    logic [8:0] code;
    logic [8:0] symbol;
    row_code    = {5'd0, x, lane};
    column_code = {5'd0, y, acc};
    unique case (kind)
      KIND_T0: begin
        return (row_code << 4) + column_code - ((row_code * (row_code + 9'd1)) >> 1);
      end
      KIND_T1: begin
        return 9'd136 + (row_code << 4) + column_code;
      end
      default: begin
        if (kind == KIND_MF_PAIR) begin
          code   = lane[1] ? {5'd0, x, acc} : column_code;
          symbol = 9'd20 + 9'(lane[0]);
        end else begin
          code   = column_code;
          symbol = {4'd0, group, lane};
        end
        return (code << 4) + (code << 2) + (code << 1) + symbol;
      end
    endcase
  endfunction

  function automatic logic [15:0] add_saturate_16(input logic [15:0] old_value,
                                                  input logic [31:0] value);
    logic signed [32:0] total;
    total = 33'(signed'(old_value)) + 33'(signed'(value));
    if (total > 33'sd32767) begin
      return 16'h7FFF;
    end else if (total < -33'sd32768) begin
      return 16'h8000;
    end
    return total[15:0];
  endfunction

  function automatic logic [31:0] add_saturate_32(input logic [31:0] old_value,
                                                  input logic [31:0] value);
    logic signed [32:0] total;
    total = 33'(signed'(old_value)) + 33'(signed'(value));
    if (total > 33'sh0_7FFF_FFFF) begin
      return 32'h7FFF_FFFF;
    end else if (total < -33'sh0_8000_0000) begin
      return 32'h8000_0000;
    end
    return total[31:0];
  endfunction

  // Old values are fetched to arrive together with their lane result.
  logic [3:0]  fetch_index;
  logic        fetch_window;
  logic        fetch;
  logic [8:0]  fetch_address;
  logic [3:0]  store_index;
  logic        store_window;
  logic        store;
  logic [8:0]  store_address;
  logic [63:0] result;
  logic [31:0] corr_word;
  logic [31:0] mf_i_word;
  logic [31:0] mf_q_word;

  assign fetch_index   = 4'(writeback_timer_q - 5'(FETCH_START));
  assign fetch_window  = writeback_q & (writeback_timer_q >= 5'(FETCH_START)) & (writeback_timer_q < 5'(FETCH_START + 16));
  assign fetch         = fetch_window & ~writeback_first_q
                       & element_written(writeback_block_q.kind, writeback_block_q.x, writeback_block_q.y,
                                         writeback_block_q.second, cfg_code_en,
                                         fetch_index[3:2], fetch_index[1:0]);
  assign fetch_address = element_address(writeback_block_q.kind, writeback_block_q.x, writeback_block_q.y,
                                         writeback_block_q.group, fetch_index[3:2], fetch_index[1:0]);

  assign store_index   = 4'(writeback_timer_q - 5'(STORE_START));
  assign store_window  = writeback_q & (writeback_timer_q >= 5'(STORE_START));
  assign store         = store_window
                       & element_written(writeback_block_q.kind, writeback_block_q.x, writeback_block_q.y,
                                         writeback_block_q.second, cfg_code_en,
                                         store_index[3:2], store_index[1:0]);
  assign store_address = element_address(writeback_block_q.kind, writeback_block_q.x, writeback_block_q.y,
                                         writeback_block_q.group, store_index[3:2], store_index[1:0]);
  assign result        = lane_rd_data[store_index[1:0]];

  always_comb begin
    if (writeback_first_q) begin
      corr_word = {result[47:32], result[15:0]};
      mf_i_word = result[63:32];
      mf_q_word = result[31:0];
    end else begin
      corr_word = {add_saturate_16(corr_p1_rdata[31:16], result[63:32]),
                   add_saturate_16(corr_p1_rdata[15:0], result[31:0])};
      mf_i_word = add_saturate_32(mf_i_p1_rdata, result[63:32]);
      mf_q_word = add_saturate_32(mf_q_p1_rdata, result[31:0]);
    end
  end

  // One set of request registers serves all three memories.
  logic        fetch_corr_q;
  logic        fetch_mf_q;
  logic        store_corr_q;
  logic        store_mf_q;
  logic [8:0]  fetch_address_q;
  logic [8:0]  store_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_corr_q <= 1'b0;
      fetch_mf_q   <= 1'b0;
      store_corr_q <= 1'b0;
      store_mf_q   <= 1'b0;
    end else begin
      fetch_corr_q <= fetch & writeback_corr;
      fetch_mf_q   <= fetch & ~writeback_corr;
      store_corr_q <= store & writeback_corr;
      store_mf_q   <= store & ~writeback_corr;
    end
  end

  always_ff @(posedge clk) begin
    fetch_address_q <= fetch_address;
    store_address_q <= store_address;
    corr_p0_wdata   <= corr_word;
    mf_i_p0_wdata   <= mf_i_word;
    mf_q_p0_wdata   <= mf_q_word;
  end

  assign corr_p1_en   = fetch_corr_q;
  assign mf_i_p1_en   = fetch_mf_q;
  assign mf_q_p1_en   = fetch_mf_q;
  assign corr_p1_addr = fetch_address_q;
  assign mf_i_p1_addr = fetch_address_q;
  assign mf_q_p1_addr = fetch_address_q;
  assign corr_p0_en   = store_corr_q;
  assign corr_p0_we   = store_corr_q;
  assign mf_i_p0_en   = store_mf_q;
  assign mf_i_p0_we   = store_mf_q;
  assign mf_q_p0_en   = store_mf_q;
  assign mf_q_p0_we   = store_mf_q;
  assign corr_p0_addr = store_address_q;
  assign mf_i_p0_addr = store_address_q;
  assign mf_q_p0_addr = store_address_q;

  assign drained = ~writeback_q & ~item_1.op & ~item_2.op & ~item_3.op & ~lane_op_valid
                 & ~store_corr_q & ~store_mf_q & (release_pending_q == 3'd0) & ~win_release
                 & (block_state_q == BLOCK_IDLE);

  // ==========================================================================
  // Checks
  // ==========================================================================

  // verilator lint_off SYNCASYNCNET
  window_read_ahead_of_the_samples : assert property (@(posedge clk) disable iff (!rst_n)
    !(win_read && ({1'b0, win_index} + 10'((item_2.block.kind == KIND_MF_PAIR) ? 16 : 48) >= {1'b0, win_head})))
    else $error("sequencer: window read ahead of the samples");

  lane_op_without_ownership : assert property (@(posedge clk) disable iff (!rst_n)
    !(lane_op_valid && !own_q))
    else $error("sequencer: lane op without ownership");

  front_activity_during_the_back_end : assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_state_q == SLOT_BACK && (lane_op_valid || writeback_q)))
    else $error("sequencer: front activity during the back end");

  block_write_back_overlap : assert property (@(posedge clk) disable iff (!rst_n)
    !(item_3.op && item_3.last && item_3.cycle == 2'd0 && writeback_q))
    else $error("sequencer: write-back of a block before the previous one ended");

  block_stream_restarted_while_running : assert property (@(posedge clk) disable iff (!rst_n)
    !(blocks_start && block_state_q != BLOCK_IDLE))
    else $error("sequencer: block stream restarted while running");
  // verilator lint_on SYNCASYNCNET

endmodule
