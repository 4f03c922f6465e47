// ============================================================================
// jd_lane_feed.sv: lane and shared-memory selection by owner
// ============================================================================

module jd_lane_feed #(
  parameter int LANES = jd_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Front engine
  input  logic                   own_front,
  input  logic                   front_lane_op_valid,
  input  logic [LANES-1:0][31:0] front_lane_op_a,
  input  logic [LANES-1:0][31:0] front_lane_op_b,
  input  logic                   front_lane_op_conj_a,
  input  logic                   front_lane_op_conj_b,
  input  logic                   front_lane_op_neg,
  input  logic                   front_lane_op_clear,
  input  logic [1:0]             front_lane_op_acc,
  input  logic                   front_lane_rd_valid,
  input  logic [1:0]             front_lane_rd_acc,
  input  logic [4:0]             front_lane_rd_shift,
  input  logic                   front_lane_rd_wide,
  input  logic                   front_resp_p0_en,
  input  logic                   front_resp_p0_we,
  input  logic [8:0]             front_resp_p0_addr,
  input  logic [31:0]            front_resp_p0_wdata,
  input  logic                   front_resp_p1_en,
  input  logic [8:0]             front_resp_p1_addr,
  input  logic                   front_mf_i_p0_en,
  input  logic                   front_mf_i_p0_we,
  input  logic [8:0]             front_mf_i_p0_addr,
  input  logic [31:0]            front_mf_i_p0_wdata,
  input  logic                   front_mf_i_p1_en,
  input  logic [8:0]             front_mf_i_p1_addr,
  input  logic                   front_mf_q_p0_en,
  input  logic                   front_mf_q_p0_we,
  input  logic [8:0]             front_mf_q_p0_addr,
  input  logic [31:0]            front_mf_q_p0_wdata,
  input  logic                   front_mf_q_p1_en,
  input  logic [8:0]             front_mf_q_p1_addr,
  input  logic                   front_corr_p0_en,
  input  logic                   front_corr_p0_we,
  input  logic [8:0]             front_corr_p0_addr,
  input  logic [31:0]            front_corr_p0_wdata,
  input  logic                   front_corr_p1_en,
  input  logic [8:0]             front_corr_p1_addr,

  // Pivot engine
  input  logic                   own_pivot,
  input  logic                   pivot_lane_op_valid,
  input  logic [LANES-1:0][31:0] pivot_lane_op_a,
  input  logic [LANES-1:0][31:0] pivot_lane_op_b,
  input  logic                   pivot_lane_op_conj_a,
  input  logic                   pivot_lane_op_conj_b,
  input  logic                   pivot_lane_op_neg,
  input  logic                   pivot_lane_op_clear,
  input  logic [1:0]             pivot_lane_op_acc,
  input  logic                   pivot_lane_rd_valid,
  input  logic [1:0]             pivot_lane_rd_acc,
  input  logic [4:0]             pivot_lane_rd_shift,
  input  logic                   pivot_lane_rd_wide,
  input  logic                   pivot_lane_rd_exact,
  input  logic                   pivot_resp_p0_en,
  input  logic                   pivot_resp_p0_we,
  input  logic [8:0]             pivot_resp_p0_addr,
  input  logic [31:0]            pivot_resp_p0_wdata,
  input  logic                   pivot_resp_p1_en,
  input  logic [8:0]             pivot_resp_p1_addr,
  input  logic                   pivot_mf_i_p0_en,
  input  logic                   pivot_mf_i_p0_we,
  input  logic [8:0]             pivot_mf_i_p0_addr,
  input  logic [31:0]            pivot_mf_i_p0_wdata,
  input  logic                   pivot_mf_i_p1_en,
  input  logic [8:0]             pivot_mf_i_p1_addr,
  input  logic                   pivot_mf_q_p0_en,
  input  logic                   pivot_mf_q_p0_we,
  input  logic [8:0]             pivot_mf_q_p0_addr,
  input  logic [31:0]            pivot_mf_q_p0_wdata,
  input  logic                   pivot_mf_q_p1_en,
  input  logic [8:0]             pivot_mf_q_p1_addr,
  input  logic                   pivot_corr_p0_en,
  input  logic                   pivot_corr_p0_we,
  input  logic [8:0]             pivot_corr_p0_addr,
  input  logic [31:0]            pivot_corr_p0_wdata,
  input  logic                   pivot_corr_p1_en,
  input  logic [8:0]             pivot_corr_p1_addr,

  // Selector engine
  input  logic                   own_selector,
  input  logic                   selector_lane_op_valid,
  input  logic [LANES-1:0][31:0] selector_lane_op_a,
  input  logic [LANES-1:0][31:0] selector_lane_op_b,
  input  logic                   selector_lane_op_conj_a,
  input  logic                   selector_lane_op_conj_b,
  input  logic                   selector_lane_op_neg,
  input  logic                   selector_lane_op_clear,
  input  logic [1:0]             selector_lane_op_acc,
  input  logic                   selector_lane_rd_valid,
  input  logic [1:0]             selector_lane_rd_acc,
  input  logic [4:0]             selector_lane_rd_shift,
  input  logic                   selector_lane_rd_wide,
  input  logic                   selector_resp_p0_en,
  input  logic                   selector_resp_p0_we,
  input  logic [8:0]             selector_resp_p0_addr,
  input  logic [31:0]            selector_resp_p0_wdata,
  input  logic                   selector_resp_p1_en,
  input  logic [8:0]             selector_resp_p1_addr,
  input  logic                   selector_mf_i_p0_en,
  input  logic                   selector_mf_i_p0_we,
  input  logic [8:0]             selector_mf_i_p0_addr,
  input  logic [31:0]            selector_mf_i_p0_wdata,
  input  logic                   selector_mf_i_p1_en,
  input  logic [8:0]             selector_mf_i_p1_addr,
  input  logic                   selector_mf_q_p0_en,
  input  logic                   selector_mf_q_p0_we,
  input  logic [8:0]             selector_mf_q_p0_addr,
  input  logic [31:0]            selector_mf_q_p0_wdata,
  input  logic                   selector_mf_q_p1_en,
  input  logic [8:0]             selector_mf_q_p1_addr,
  input  logic                   selector_corr_p0_en,
  input  logic                   selector_corr_p0_we,
  input  logic [8:0]             selector_corr_p0_addr,
  input  logic [31:0]            selector_corr_p0_wdata,
  input  logic                   selector_corr_p1_en,
  input  logic [8:0]             selector_corr_p1_addr,

  // Response generator, under the front engine
  input  logic                   gen_resp_p0_en,
  input  logic                   gen_resp_p0_we,
  input  logic [8:0]             gen_resp_p0_addr,
  input  logic [31:0]            gen_resp_p0_wdata,

  // Lanes
  output logic [LANES-1:0]       lane_clk_en,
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

  // Shared memories
  output logic                   resp_p0_en,
  output logic                   resp_p0_we,
  output logic [8:0]             resp_p0_addr,
  output logic [31:0]            resp_p0_wdata,
  output logic                   resp_p1_en,
  output logic [8:0]             resp_p1_addr,
  output logic                   mf_i_p0_en,
  output logic                   mf_i_p0_we,
  output logic [8:0]             mf_i_p0_addr,
  output logic [31:0]            mf_i_p0_wdata,
  output logic                   mf_i_p1_en,
  output logic [8:0]             mf_i_p1_addr,
  output logic                   mf_q_p0_en,
  output logic                   mf_q_p0_we,
  output logic [8:0]             mf_q_p0_addr,
  output logic [31:0]            mf_q_p0_wdata,
  output logic                   mf_q_p1_en,
  output logic [8:0]             mf_q_p1_addr,
  output logic                   corr_p0_en,
  output logic                   corr_p0_we,
  output logic [8:0]             corr_p0_addr,
  output logic [31:0]            corr_p0_wdata,
  output logic                   corr_p1_en,
  output logic [8:0]             corr_p1_addr
);

  localparam int LANE_BITS   = 17 + 2 * LANES * 32;
  localparam int MEMORY_BITS = 53;

  // ==========================================================================
  // Lane command
  // ==========================================================================

  logic [LANE_BITS-1:0] front_lane;
  logic [LANE_BITS-1:0] pivot_lane;
  logic [LANE_BITS-1:0] selector_lane;
  logic [LANE_BITS-1:0] lane;

  assign front_lane = {front_lane_op_valid, front_lane_op_a, front_lane_op_b,
                       front_lane_op_conj_a, front_lane_op_conj_b, front_lane_op_neg,
                       front_lane_op_clear, front_lane_op_acc, front_lane_rd_valid,
                       front_lane_rd_acc, front_lane_rd_shift, front_lane_rd_wide, 1'b0};

  assign pivot_lane = {pivot_lane_op_valid, pivot_lane_op_a, pivot_lane_op_b,
                       pivot_lane_op_conj_a, pivot_lane_op_conj_b, pivot_lane_op_neg,
                       pivot_lane_op_clear, pivot_lane_op_acc, pivot_lane_rd_valid,
                       pivot_lane_rd_acc, pivot_lane_rd_shift, pivot_lane_rd_wide,
                       pivot_lane_rd_exact};

  assign selector_lane = {selector_lane_op_valid, selector_lane_op_a, selector_lane_op_b,
                          selector_lane_op_conj_a, selector_lane_op_conj_b, selector_lane_op_neg,
                          selector_lane_op_clear, selector_lane_op_acc, selector_lane_rd_valid,
                          selector_lane_rd_acc, selector_lane_rd_shift, selector_lane_rd_wide,
                          1'b0};

  // With no owner, every command and request is zero.
  assign lane = ({LANE_BITS{own_front}} & front_lane)
              | ({LANE_BITS{own_pivot}} & pivot_lane)
              | ({LANE_BITS{own_selector}} & selector_lane);

  assign {lane_op_valid, lane_op_a, lane_op_b, lane_op_conj_a, lane_op_conj_b, lane_op_neg,
          lane_op_clear, lane_op_acc, lane_rd_valid, lane_rd_acc, lane_rd_shift,
          lane_rd_wide, lane_rd_exact} = lane;

  // ==========================================================================
  // Shared memory requests
  // ==========================================================================

  logic [MEMORY_BITS-1:0] front_resp;
  logic [MEMORY_BITS-1:0] pivot_resp;
  logic [MEMORY_BITS-1:0] selector_resp;
  logic [MEMORY_BITS-1:0] front_mf_i;
  logic [MEMORY_BITS-1:0] pivot_mf_i;
  logic [MEMORY_BITS-1:0] selector_mf_i;
  logic [MEMORY_BITS-1:0] front_mf_q;
  logic [MEMORY_BITS-1:0] pivot_mf_q;
  logic [MEMORY_BITS-1:0] selector_mf_q;
  logic [MEMORY_BITS-1:0] front_corr;
  logic [MEMORY_BITS-1:0] pivot_corr;
  logic [MEMORY_BITS-1:0] selector_corr;
  logic [MEMORY_BITS-1:0] resp;
  logic [MEMORY_BITS-1:0] mf_i;
  logic [MEMORY_BITS-1:0] mf_q;
  logic [MEMORY_BITS-1:0] corr;

  assign front_resp    = {front_resp_p0_en, front_resp_p0_we, front_resp_p0_addr,
                          front_resp_p0_wdata, front_resp_p1_en, front_resp_p1_addr};
  assign pivot_resp    = {pivot_resp_p0_en, pivot_resp_p0_we, pivot_resp_p0_addr,
                          pivot_resp_p0_wdata, pivot_resp_p1_en, pivot_resp_p1_addr};
  assign selector_resp = {selector_resp_p0_en, selector_resp_p0_we, selector_resp_p0_addr,
                          selector_resp_p0_wdata, selector_resp_p1_en, selector_resp_p1_addr};

  assign front_mf_i    = {front_mf_i_p0_en, front_mf_i_p0_we, front_mf_i_p0_addr,
                          front_mf_i_p0_wdata, front_mf_i_p1_en, front_mf_i_p1_addr};
  assign pivot_mf_i    = {pivot_mf_i_p0_en, pivot_mf_i_p0_we, pivot_mf_i_p0_addr,
                          pivot_mf_i_p0_wdata, pivot_mf_i_p1_en, pivot_mf_i_p1_addr};
  assign selector_mf_i = {selector_mf_i_p0_en, selector_mf_i_p0_we, selector_mf_i_p0_addr,
                          selector_mf_i_p0_wdata, selector_mf_i_p1_en, selector_mf_i_p1_addr};

  assign front_mf_q    = {front_mf_q_p0_en, front_mf_q_p0_we, front_mf_q_p0_addr,
                          front_mf_q_p0_wdata, front_mf_q_p1_en, front_mf_q_p1_addr};
  assign pivot_mf_q    = {pivot_mf_q_p0_en, pivot_mf_q_p0_we, pivot_mf_q_p0_addr,
                          pivot_mf_q_p0_wdata, pivot_mf_q_p1_en, pivot_mf_q_p1_addr};
  assign selector_mf_q = {selector_mf_q_p0_en, selector_mf_q_p0_we, selector_mf_q_p0_addr,
                          selector_mf_q_p0_wdata, selector_mf_q_p1_en, selector_mf_q_p1_addr};

  assign front_corr    = {front_corr_p0_en, front_corr_p0_we, front_corr_p0_addr,
                          front_corr_p0_wdata, front_corr_p1_en, front_corr_p1_addr};
  assign pivot_corr    = {pivot_corr_p0_en, pivot_corr_p0_we, pivot_corr_p0_addr,
                          pivot_corr_p0_wdata, pivot_corr_p1_en, pivot_corr_p1_addr};
  assign selector_corr = {selector_corr_p0_en, selector_corr_p0_we, selector_corr_p0_addr,
                          selector_corr_p0_wdata, selector_corr_p1_en, selector_corr_p1_addr};

  // The response generator writes port 0 under the front engine's ownership,
  // in phases where the sequencer leaves that port idle.
  logic [MEMORY_BITS-1:0] front_gen_resp;

  assign front_gen_resp = gen_resp_p0_en ? {gen_resp_p0_en, gen_resp_p0_we, gen_resp_p0_addr,
                                             gen_resp_p0_wdata, front_resp_p1_en, front_resp_p1_addr}
                                          : front_resp;

  assign resp = ({MEMORY_BITS{own_front}} & front_gen_resp)
              | ({MEMORY_BITS{own_pivot}} & pivot_resp)
              | ({MEMORY_BITS{own_selector}} & selector_resp);

  assign mf_i = ({MEMORY_BITS{own_front}} & front_mf_i)
              | ({MEMORY_BITS{own_pivot}} & pivot_mf_i)
              | ({MEMORY_BITS{own_selector}} & selector_mf_i);

  assign mf_q = ({MEMORY_BITS{own_front}} & front_mf_q)
              | ({MEMORY_BITS{own_pivot}} & pivot_mf_q)
              | ({MEMORY_BITS{own_selector}} & selector_mf_q);

  assign corr = ({MEMORY_BITS{own_front}} & front_corr)
              | ({MEMORY_BITS{own_pivot}} & pivot_corr)
              | ({MEMORY_BITS{own_selector}} & selector_corr);

  assign {resp_p0_en, resp_p0_we, resp_p0_addr, resp_p0_wdata, resp_p1_en, resp_p1_addr} = resp;
  assign {mf_i_p0_en, mf_i_p0_we, mf_i_p0_addr, mf_i_p0_wdata, mf_i_p1_en, mf_i_p1_addr} = mf_i;
  assign {mf_q_p0_en, mf_q_p0_we, mf_q_p0_addr, mf_q_p0_wdata, mf_q_p1_en, mf_q_p1_addr} = mf_q;
  assign {corr_p0_en, corr_p0_we, corr_p0_addr, corr_p0_wdata, corr_p1_en, corr_p1_addr} = corr;

  // ==========================================================================
  // Lane clock enable
  // ==========================================================================

  // The lanes run on while their pipelines drain, so rd_ready falls and no
  // command is left half-way when the gate closes.
  logic       lane_command;
  logic [3:0] drain_q;

  assign lane_command = lane_op_valid | lane_rd_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= '0;
    end else if (lane_command) begin
      drain_q <= 4'(jd_pkg::LANE_DRAIN);
    end else if (drain_q != 0) begin
      drain_q <= drain_q - 4'd1;
    end
  end

  assign lane_clk_en = {LANES{lane_command | (drain_q != 0)}};

  // ==========================================================================
  // Checks
  // ==========================================================================

  // verilator lint_off SYNCASYNCNET
  more_than_one_owner : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({own_front, own_pivot, own_selector}))
    else $error("lane feed: more than one owner");

  u_resp_read_and_write_of_one_address : assert property (@(posedge clk) disable iff (!rst_n)
    !(resp_p0_en && resp_p1_en && resp_p0_we && resp_p0_addr == resp_p1_addr))
    else $error("lane feed: u_resp read and write of one address");

  u_mf_i_read_and_write_of_one_address : assert property (@(posedge clk) disable iff (!rst_n)
    !(mf_i_p0_en && mf_i_p1_en && mf_i_p0_we && mf_i_p0_addr == mf_i_p1_addr))
    else $error("lane feed: u_mf_i read and write of one address");

  u_mf_q_read_and_write_of_one_address : assert property (@(posedge clk) disable iff (!rst_n)
    !(mf_q_p0_en && mf_q_p1_en && mf_q_p0_we && mf_q_p0_addr == mf_q_p1_addr))
    else $error("lane feed: u_mf_q read and write of one address");

  u_corr_read_and_write_of_one_address : assert property (@(posedge clk) disable iff (!rst_n)
    !(corr_p0_en && corr_p1_en && corr_p0_we && corr_p0_addr == corr_p1_addr))
    else $error("lane feed: u_corr read and write of one address");

  response_port_conflict : assert property (@(posedge clk) disable iff (!rst_n)
    !(own_front && front_resp_p0_en && gen_resp_p0_en))
    else $error("lane feed: response generator and front engine both on u_resp port 0");
  // verilator lint_on SYNCASYNCNET

endmodule
