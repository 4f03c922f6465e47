// ============================================================================
// jd_engine.sv: joint-detection engine top level
// ============================================================================

module jd_engine #(
  parameter int LANES = jd_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Chip samples
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [2:0]  smp_ant,

  // Channel estimates
  input  logic        che_we,
  input  logic [9:0]  che_addr,
  input  logic [31:0] che_data,

  // Slot
  input  logic        slot_strobe,
  output logic        slot_busy,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Soft symbols
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [15:0] sym_i,
  output logic [15:0] sym_q,
  output logic [3:0]  sym_code,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  // The scan chains are stitched in the layout, which drives scan_out.
  assign scan_out = '0;

  // The schedules of the sequencer, the pivot and the selector are written
  // for four lanes. Any other count stops elaboration, since a fifth lane
  // would be built and then removed as unread.
  if (LANES != 4) begin : g_lanes_check
    $fatal(1, "jd_engine: LANES = %0d, but the schedules are written for 4 lanes", LANES);
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_n;
  logic rst_reg_n;
  logic core_rst_reg_n;

  jd_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  jd_reset_sync u_rst_reg (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_n)
  );

  // The core reset seen on reg_clk holds back the acknowledge.
  jd_reset_sync u_rst_core_reg (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_reg_n)
  );

  // ==========================================================================
  // Configuration, status and events
  // ==========================================================================

  logic [3:0]        cfg_c;
  logic [14:0]       cfg_sigma2;
  logic [15:0]       cfg_code_en;
  logic [4:0]        cfg_s_t;
  logic [4:0]        cfg_s_y;
  logic [4:0]        cfg_s_z;
  logic [15:0][31:0] cfg_chips;
  logic [15:0][2:0]  cfg_user;

  logic              status_field;
  logic [1:0]        status_stage;
  logic              slot_done;
  logic [31:0]       slot_cycles;

  logic              ev_tag_err;
  logic              ev_che_busy;
  logic              ev_strobe_busy;
  logic              ev_strobe_drain;
  logic              ev_pivot_clip;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic             gen_clk_en;
  logic             gen_clk;
  logic             win_clk_en;
  logic             win_clk;
  logic             pivot_clk_en;
  logic             pivot_clk;
  logic             selector_clk_en;
  logic             selector_clk;
  logic [LANES-1:0] lane_clk_en;
  logic [LANES-1:0] lane_clk;

  jd_clock_gate u_gate_gen (
    .clk       (clk),
    .enable    (gen_clk_en),
    .scan_en   (scan_en),
    .gated_clk (gen_clk)
  );

  jd_clock_gate u_gate_window (
    .clk       (clk),
    .enable    (win_clk_en),
    .scan_en   (scan_en),
    .gated_clk (win_clk)
  );

  jd_clock_gate u_gate_pivot (
    .clk       (clk),
    .enable    (pivot_clk_en),
    .scan_en   (scan_en),
    .gated_clk (pivot_clk)
  );

  jd_clock_gate u_gate_selector (
    .clk       (clk),
    .enable    (selector_clk_en),
    .scan_en   (scan_en),
    .gated_clk (selector_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    jd_clock_gate u_gate_lane (
      .clk       (clk),
      .enable    (lane_clk_en[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[lane])
    );
  end

  // ==========================================================================
  // Register port and registers
  // ==========================================================================

  logic        req_to_core;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_core;
  logic [31:0] core_rdata;

  jd_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .rst_n       (rst_reg_n),
    .core_rst_n  (core_rst_reg_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .req_to_core (req_to_core),
    .hold_we     (hold_we),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .ack_core    (ack_core),
    .core_rdata  (core_rdata)
  );

  jd_registers u_registers (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .req_to_core     (req_to_core),
    .hold_we         (hold_we),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .ack_core        (ack_core),
    .core_rdata      (core_rdata),
    .slot_busy       (slot_busy),
    .status_busy     (slot_busy),
    .status_field    (status_field),
    .status_stage    (status_stage),
    .slot_done       (slot_done),
    .slot_cycles     (slot_cycles),
    .ev_tag_err      (ev_tag_err),
    .ev_che_busy     (ev_che_busy),
    .ev_strobe_busy  (ev_strobe_busy),
    .ev_strobe_drain (ev_strobe_drain),
    .ev_pivot_clip   (ev_pivot_clip),
    .cfg_c           (cfg_c),
    .cfg_sigma2      (cfg_sigma2),
    .cfg_code_en     (cfg_code_en),
    .cfg_s_t         (cfg_s_t),
    .cfg_s_y         (cfg_s_y),
    .cfg_s_z         (cfg_s_z),
    .cfg_chips       (cfg_chips),
    .cfg_user        (cfg_user)
  );

  // ==========================================================================
  // Channel-estimate memories
  // ==========================================================================

  logic        che0_p0_en;
  logic        che1_p0_en;
  logic [8:0]  che_p0_addr;
  logic [31:0] che_p0_wdata;
  logic        che0_p1_en;
  logic        che1_p1_en;
  logic [8:0]  che_p1_addr;
  logic [31:0] che0_p1_rdata;
  logic [31:0] che1_p1_rdata;

  // Port 0 of these two only ever writes.
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] che0_p0_rdata;
  logic [31:0] che1_p0_rdata;
  // verilator lint_on UNUSEDSIGNAL

  jd_che_port u_che_port (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .che_we      (che_we),
    .che_addr    (che_addr),
    .che_data    (che_data),
    .slot_busy   (slot_busy),
    .che0_en     (che0_p0_en),
    .che1_en     (che1_p0_en),
    .che_word    (che_p0_addr),
    .che_wdata   (che_p0_wdata),
    .ev_che_busy (ev_che_busy)
  );

  jd_sram_512x32 u_che0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (che0_p0_en),
    .p0_we    (1'b1),
    .p0_addr  (che_p0_addr),
    .p0_wdata (che_p0_wdata),
    .p0_rdata (che0_p0_rdata),
    .p1_en    (che0_p1_en),
    .p1_addr  (che_p1_addr),
    .p1_rdata (che0_p1_rdata)
  );

  jd_sram_512x32 u_che1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (che1_p0_en),
    .p0_we    (1'b1),
    .p0_addr  (che_p0_addr),
    .p0_wdata (che_p0_wdata),
    .p0_rdata (che1_p0_rdata),
    .p1_en    (che1_p1_en),
    .p1_addr  (che_p1_addr),
    .p1_rdata (che1_p1_rdata)
  );

  // ==========================================================================
  // Shared memories behind the lane feed
  // ==========================================================================

  logic        resp_p0_en;
  logic        resp_p0_we;
  logic [8:0]  resp_p0_addr;
  logic [31:0] resp_p0_wdata;
  logic [31:0] resp_p0_rdata;
  logic        resp_p1_en;
  logic [8:0]  resp_p1_addr;
  logic [31:0] resp_p1_rdata;

  logic        mf_i_p0_en;
  logic        mf_i_p0_we;
  logic [8:0]  mf_i_p0_addr;
  logic [31:0] mf_i_p0_wdata;
  logic        mf_i_p1_en;
  logic [8:0]  mf_i_p1_addr;
  logic [31:0] mf_i_p1_rdata;

  logic        mf_q_p0_en;
  logic        mf_q_p0_we;
  logic [8:0]  mf_q_p0_addr;
  logic [31:0] mf_q_p0_wdata;
  logic        mf_q_p1_en;
  logic [8:0]  mf_q_p1_addr;
  logic [31:0] mf_q_p1_rdata;

  logic        corr_p0_en;
  logic        corr_p0_we;
  logic [8:0]  corr_p0_addr;
  logic [31:0] corr_p0_wdata;
  logic [31:0] corr_p0_rdata;
  logic        corr_p1_en;
  logic [8:0]  corr_p1_addr;
  logic [31:0] corr_p1_rdata;

  // The matched-filter memories are read on port 1 alone.
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] mf_i_p0_rdata;
  logic [31:0] mf_q_p0_rdata;
  // verilator lint_on UNUSEDSIGNAL

  jd_sram_512x32 u_resp (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (resp_p0_en),
    .p0_we    (resp_p0_we),
    .p0_addr  (resp_p0_addr),
    .p0_wdata (resp_p0_wdata),
    .p0_rdata (resp_p0_rdata),
    .p1_en    (resp_p1_en),
    .p1_addr  (resp_p1_addr),
    .p1_rdata (resp_p1_rdata)
  );

  jd_sram_512x32 u_mf_i (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (mf_i_p0_en),
    .p0_we    (mf_i_p0_we),
    .p0_addr  (mf_i_p0_addr),
    .p0_wdata (mf_i_p0_wdata),
    .p0_rdata (mf_i_p0_rdata),
    .p1_en    (mf_i_p1_en),
    .p1_addr  (mf_i_p1_addr),
    .p1_rdata (mf_i_p1_rdata)
  );

  jd_sram_512x32 u_mf_q (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (mf_q_p0_en),
    .p0_we    (mf_q_p0_we),
    .p0_addr  (mf_q_p0_addr),
    .p0_wdata (mf_q_p0_wdata),
    .p0_rdata (mf_q_p0_rdata),
    .p1_en    (mf_q_p1_en),
    .p1_addr  (mf_q_p1_addr),
    .p1_rdata (mf_q_p1_rdata)
  );

  jd_sram_512x32 u_corr (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (corr_p0_en),
    .p0_we    (corr_p0_we),
    .p0_addr  (corr_p0_addr),
    .p0_wdata (corr_p0_wdata),
    .p0_rdata (corr_p0_rdata),
    .p1_en    (corr_p1_en),
    .p1_addr  (corr_p1_addr),
    .p1_rdata (corr_p1_rdata)
  );

  // ==========================================================================
  // Factor banks
  // ==========================================================================

  logic [3:0]       fact_p0_en;
  logic [3:0]       fact_p0_we;
  logic [3:0][8:0]  fact_p0_addr;
  logic [3:0][31:0] fact_p0_wdata;
  logic [3:0][31:0] fact_p0_rdata;
  logic [3:0]       fact_p1_en;
  logic [3:0][8:0]  fact_p1_addr;
  logic [3:0][31:0] fact_p1_rdata;

  jd_sram_512x32 u_fact0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (fact_p0_en[0]),
    .p0_we    (fact_p0_we[0]),
    .p0_addr  (fact_p0_addr[0]),
    .p0_wdata (fact_p0_wdata[0]),
    .p0_rdata (fact_p0_rdata[0]),
    .p1_en    (fact_p1_en[0]),
    .p1_addr  (fact_p1_addr[0]),
    .p1_rdata (fact_p1_rdata[0])
  );

  jd_sram_512x32 u_fact1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (fact_p0_en[1]),
    .p0_we    (fact_p0_we[1]),
    .p0_addr  (fact_p0_addr[1]),
    .p0_wdata (fact_p0_wdata[1]),
    .p0_rdata (fact_p0_rdata[1]),
    .p1_en    (fact_p1_en[1]),
    .p1_addr  (fact_p1_addr[1]),
    .p1_rdata (fact_p1_rdata[1])
  );

  jd_sram_512x32 u_fact2 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (fact_p0_en[2]),
    .p0_we    (fact_p0_we[2]),
    .p0_addr  (fact_p0_addr[2]),
    .p0_wdata (fact_p0_wdata[2]),
    .p0_rdata (fact_p0_rdata[2]),
    .p1_en    (fact_p1_en[2]),
    .p1_addr  (fact_p1_addr[2]),
    .p1_rdata (fact_p1_rdata[2])
  );

  jd_sram_512x32 u_fact3 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (fact_p0_en[3]),
    .p0_we    (fact_p0_we[3]),
    .p0_addr  (fact_p0_addr[3]),
    .p0_wdata (fact_p0_wdata[3]),
    .p0_rdata (fact_p0_rdata[3]),
    .p1_en    (fact_p1_en[3]),
    .p1_addr  (fact_p1_addr[3]),
    .p1_rdata (fact_p1_rdata[3])
  );

  // ==========================================================================
  // Sample intake
  // ==========================================================================

  logic                   strobe_block;
  logic                   slot_ending;
  logic                   win_read;
  logic [8:0]             win_index;
  logic [LANES-1:0][31:0] win_data;
  logic [8:0]             win_head;
  logic                   win_release;

  jd_sample_in #(
    .LANES (LANES)
  ) u_sample_in (
    .clk          (clk),
    .win_clk      (win_clk),
    .rst_n        (rst_core_n),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_ant      (smp_ant),
    .slot_busy    (slot_busy),
    .slot_ending  (slot_ending),
    .strobe_block (strobe_block),
    .ev_tag_err   (ev_tag_err),
    .win_clk_en   (win_clk_en),
    .win_read     (win_read),
    .win_index    (win_index),
    .win_data     (win_data),
    .win_head     (win_head),
    .win_release  (win_release)
  );

  // ==========================================================================
  // Response generator
  // ==========================================================================

  logic        gen_start;
  logic [2:0]  gen_antenna;
  logic        gen_busy;
  logic        gen_resp_p0_en;
  logic        gen_resp_p0_we;
  logic [8:0]  gen_resp_p0_addr;
  logic [31:0] gen_resp_p0_wdata;

  jd_response_gen u_response_gen (
    .clk           (gen_clk),
    .rst_n         (rst_core_n),
    .start         (gen_start),
    .antenna       (gen_antenna),
    .busy          (gen_busy),
    .cfg_code_en   (cfg_code_en),
    .cfg_chips     (cfg_chips),
    .cfg_user      (cfg_user),
    .che0_p1_en    (che0_p1_en),
    .che1_p1_en    (che1_p1_en),
    .che_p1_addr   (che_p1_addr),
    .che0_p1_rdata (che0_p1_rdata),
    .che1_p1_rdata (che1_p1_rdata),
    .resp_p0_en    (gen_resp_p0_en),
    .resp_p0_we    (gen_resp_p0_we),
    .resp_p0_addr  (gen_resp_p0_addr),
    .resp_p0_wdata (gen_resp_p0_wdata)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                   own_front;
  logic                   front_lane_op_valid;
  logic [LANES-1:0][31:0] front_lane_op_a;
  logic [LANES-1:0][31:0] front_lane_op_b;
  logic                   front_lane_op_conj_a;
  logic                   front_lane_op_conj_b;
  logic                   front_lane_op_neg;
  logic                   front_lane_op_clear;
  logic [1:0]             front_lane_op_acc;
  logic                   front_lane_rd_valid;
  logic [1:0]             front_lane_rd_acc;
  logic [4:0]             front_lane_rd_shift;
  logic                   front_lane_rd_wide;

  logic                   front_resp_p0_en;
  logic [8:0]             front_resp_p0_addr;
  logic                   front_resp_p1_en;
  logic [8:0]             front_resp_p1_addr;
  logic                   front_mf_i_p0_en;
  logic                   front_mf_i_p0_we;
  logic [8:0]             front_mf_i_p0_addr;
  logic [31:0]            front_mf_i_p0_wdata;
  logic                   front_mf_i_p1_en;
  logic [8:0]             front_mf_i_p1_addr;
  logic                   front_mf_q_p0_en;
  logic                   front_mf_q_p0_we;
  logic [8:0]             front_mf_q_p0_addr;
  logic [31:0]            front_mf_q_p0_wdata;
  logic                   front_mf_q_p1_en;
  logic [8:0]             front_mf_q_p1_addr;
  logic                   front_corr_p0_en;
  logic                   front_corr_p0_we;
  logic [8:0]             front_corr_p0_addr;
  logic [31:0]            front_corr_p0_wdata;
  logic                   front_corr_p1_en;
  logic [8:0]             front_corr_p1_addr;

  logic                   be_start;
  logic                   be_done_engine;
  logic                   be_done;

  logic [LANES-1:0][63:0] lane_rd_data;
  logic [LANES-1:0][11:0] lane_rd_ext;

  // Only lane 0 holds a diagonal, so only lane 0 has the raw read.
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0][39:0] lane_rd_raw;
  // verilator lint_on UNUSEDSIGNAL

  // The selector needs no field number, and the engines count the lane read
  // latency themselves.
  // verilator lint_off UNUSEDSIGNAL
  logic                   be_field;
  logic [LANES-1:0]       lane_rd_ready;
  // verilator lint_on UNUSEDSIGNAL

  jd_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .slot_strobe     (slot_strobe),
    .slot_busy       (slot_busy),
    .cfg_code_en     (cfg_code_en),
    .cfg_s_t         (cfg_s_t),
    .cfg_s_y         (cfg_s_y),
    .strobe_block    (strobe_block),
    .slot_ending     (slot_ending),
    .win_read        (win_read),
    .win_index       (win_index),
    .win_data        (win_data),
    .win_head        (win_head),
    .win_release     (win_release),
    .gen_start       (gen_start),
    .gen_antenna     (gen_antenna),
    .gen_busy        (gen_busy),
    .gen_clk_en      (gen_clk_en),
    .own             (own_front),
    .lane_op_valid   (front_lane_op_valid),
    .lane_op_a       (front_lane_op_a),
    .lane_op_b       (front_lane_op_b),
    .lane_op_conj_a  (front_lane_op_conj_a),
    .lane_op_conj_b  (front_lane_op_conj_b),
    .lane_op_neg     (front_lane_op_neg),
    .lane_op_clear   (front_lane_op_clear),
    .lane_op_acc     (front_lane_op_acc),
    .lane_rd_valid   (front_lane_rd_valid),
    .lane_rd_acc     (front_lane_rd_acc),
    .lane_rd_shift   (front_lane_rd_shift),
    .lane_rd_wide    (front_lane_rd_wide),
    .lane_rd_data    (lane_rd_data),
    .resp_p0_en      (front_resp_p0_en),
    .resp_p0_addr    (front_resp_p0_addr),
    .resp_p0_rdata   (resp_p0_rdata),
    .resp_p1_en      (front_resp_p1_en),
    .resp_p1_addr    (front_resp_p1_addr),
    .resp_p1_rdata   (resp_p1_rdata),
    .mf_i_p0_en      (front_mf_i_p0_en),
    .mf_i_p0_we      (front_mf_i_p0_we),
    .mf_i_p0_addr    (front_mf_i_p0_addr),
    .mf_i_p0_wdata   (front_mf_i_p0_wdata),
    .mf_i_p1_en      (front_mf_i_p1_en),
    .mf_i_p1_addr    (front_mf_i_p1_addr),
    .mf_i_p1_rdata   (mf_i_p1_rdata),
    .mf_q_p0_en      (front_mf_q_p0_en),
    .mf_q_p0_we      (front_mf_q_p0_we),
    .mf_q_p0_addr    (front_mf_q_p0_addr),
    .mf_q_p0_wdata   (front_mf_q_p0_wdata),
    .mf_q_p1_en      (front_mf_q_p1_en),
    .mf_q_p1_addr    (front_mf_q_p1_addr),
    .mf_q_p1_rdata   (mf_q_p1_rdata),
    .corr_p0_en      (front_corr_p0_en),
    .corr_p0_we      (front_corr_p0_we),
    .corr_p0_addr    (front_corr_p0_addr),
    .corr_p0_wdata   (front_corr_p0_wdata),
    .corr_p1_en      (front_corr_p1_en),
    .corr_p1_addr    (front_corr_p1_addr),
    .corr_p1_rdata   (corr_p1_rdata),
    .be_start        (be_start),
    .be_field        (be_field),
    .be_done         (be_done),
    .ev_strobe_busy  (ev_strobe_busy),
    .ev_strobe_drain (ev_strobe_drain),
    .slot_done       (slot_done),
    .slot_cycles     (slot_cycles),
    .status_field    (status_field)
  );

  // ==========================================================================
  // Pivot unit
  // ==========================================================================

  logic                   pivot_start;
  logic [15:0]            pivot_codes;
  logic                   pivot_done;
  logic                   pivot_clip;

  logic                   own_pivot;
  logic                   pivot_lane_op_valid;
  logic [LANES-1:0][31:0] pivot_lane_op_a;
  logic [LANES-1:0][31:0] pivot_lane_op_b;
  logic                   pivot_lane_op_conj_a;
  logic                   pivot_lane_op_conj_b;
  logic                   pivot_lane_op_neg;
  logic                   pivot_lane_op_clear;
  logic [1:0]             pivot_lane_op_acc;
  logic                   pivot_lane_rd_valid;
  logic [1:0]             pivot_lane_rd_acc;
  logic [4:0]             pivot_lane_rd_shift;
  logic                   pivot_lane_rd_wide;
  logic                   pivot_lane_rd_exact;

  logic                   pivot_resp_p0_en;
  logic                   pivot_resp_p0_we;
  logic [8:0]             pivot_resp_p0_addr;
  logic [31:0]            pivot_resp_p0_wdata;
  logic                   pivot_resp_p1_en;
  logic [8:0]             pivot_resp_p1_addr;
  logic                   pivot_mf_i_p0_en;
  logic                   pivot_mf_i_p0_we;
  logic [8:0]             pivot_mf_i_p0_addr;
  logic [31:0]            pivot_mf_i_p0_wdata;
  logic                   pivot_mf_i_p1_en;
  logic [8:0]             pivot_mf_i_p1_addr;
  logic                   pivot_mf_q_p0_en;
  logic                   pivot_mf_q_p0_we;
  logic [8:0]             pivot_mf_q_p0_addr;
  logic [31:0]            pivot_mf_q_p0_wdata;
  logic                   pivot_mf_q_p1_en;
  logic [8:0]             pivot_mf_q_p1_addr;
  logic                   pivot_corr_p0_en;
  logic                   pivot_corr_p0_we;
  logic [8:0]             pivot_corr_p0_addr;
  logic [31:0]            pivot_corr_p0_wdata;
  logic                   pivot_corr_p1_en;
  logic [8:0]             pivot_corr_p1_addr;

  // The solution tap and the worst pivot-loop count are for benches that look inside.
  // verilator lint_off UNUSEDSIGNAL
  logic                   solution_valid;
  logic [3:0]             solution_position;
  logic [4:0]             solution_symbol;
  logic [31:0]            solution_data;
  logic [3:0]             pivot_loop_worst;
  // verilator lint_on UNUSEDSIGNAL

  jd_pivot #(
    .LANES (LANES)
  ) u_pivot (
    .clk               (pivot_clk),
    .rst_n             (rst_core_n),
    .clk_en            (pivot_clk_en),
    .start             (pivot_start),
    .codes             (pivot_codes),
    .done              (pivot_done),
    .clip              (pivot_clip),
    .solution_valid    (solution_valid),
    .solution_position (solution_position),
    .solution_symbol   (solution_symbol),
    .solution_data     (solution_data),
    .cfg_sigma2        (cfg_sigma2),
    .cfg_s_z           (cfg_s_z),
    .own               (own_pivot),
    .lane_op_valid     (pivot_lane_op_valid),
    .lane_op_a         (pivot_lane_op_a),
    .lane_op_b         (pivot_lane_op_b),
    .lane_op_conj_a    (pivot_lane_op_conj_a),
    .lane_op_conj_b    (pivot_lane_op_conj_b),
    .lane_op_neg       (pivot_lane_op_neg),
    .lane_op_clear     (pivot_lane_op_clear),
    .lane_op_acc       (pivot_lane_op_acc),
    .lane_rd_valid     (pivot_lane_rd_valid),
    .lane_rd_acc       (pivot_lane_rd_acc),
    .lane_rd_shift     (pivot_lane_rd_shift),
    .lane_rd_wide      (pivot_lane_rd_wide),
    .lane_rd_exact     (pivot_lane_rd_exact),
    .lane_rd_data      (lane_rd_data),
    .lane_rd_ext       (lane_rd_ext),
    .lane_rd_raw       (lane_rd_raw[0]),
    .resp_p0_en        (pivot_resp_p0_en),
    .resp_p0_we        (pivot_resp_p0_we),
    .resp_p0_addr      (pivot_resp_p0_addr),
    .resp_p0_wdata     (pivot_resp_p0_wdata),
    .resp_p0_rdata     (resp_p0_rdata),
    .resp_p1_en        (pivot_resp_p1_en),
    .resp_p1_addr      (pivot_resp_p1_addr),
    .resp_p1_rdata     (resp_p1_rdata),
    .mf_i_p0_en        (pivot_mf_i_p0_en),
    .mf_i_p0_we        (pivot_mf_i_p0_we),
    .mf_i_p0_addr      (pivot_mf_i_p0_addr),
    .mf_i_p0_wdata     (pivot_mf_i_p0_wdata),
    .mf_i_p1_en        (pivot_mf_i_p1_en),
    .mf_i_p1_addr      (pivot_mf_i_p1_addr),
    .mf_i_p1_rdata     (mf_i_p1_rdata),
    .mf_q_p0_en        (pivot_mf_q_p0_en),
    .mf_q_p0_we        (pivot_mf_q_p0_we),
    .mf_q_p0_addr      (pivot_mf_q_p0_addr),
    .mf_q_p0_wdata     (pivot_mf_q_p0_wdata),
    .mf_q_p1_en        (pivot_mf_q_p1_en),
    .mf_q_p1_addr      (pivot_mf_q_p1_addr),
    .mf_q_p1_rdata     (mf_q_p1_rdata),
    .corr_p0_en        (pivot_corr_p0_en),
    .corr_p0_we        (pivot_corr_p0_we),
    .corr_p0_addr      (pivot_corr_p0_addr),
    .corr_p0_wdata     (pivot_corr_p0_wdata),
    .corr_p0_rdata     (corr_p0_rdata),
    .corr_p1_en        (pivot_corr_p1_en),
    .corr_p1_addr      (pivot_corr_p1_addr),
    .fact_p0_en        (fact_p0_en),
    .fact_p0_we        (fact_p0_we),
    .fact_p0_addr      (fact_p0_addr),
    .fact_p0_wdata     (fact_p0_wdata),
    .fact_p0_rdata     (fact_p0_rdata),
    .fact_p1_en        (fact_p1_en),
    .fact_p1_addr      (fact_p1_addr),
    .fact_p1_rdata     (fact_p1_rdata),
    .loop_worst        (pivot_loop_worst)
  );

  // ==========================================================================
  // Selector
  // ==========================================================================

  logic                   own_selector;
  logic                   selector_lane_op_valid;
  logic [LANES-1:0][31:0] selector_lane_op_a;
  logic [LANES-1:0][31:0] selector_lane_op_b;
  logic                   selector_lane_op_conj_a;
  logic                   selector_lane_op_conj_b;
  logic                   selector_lane_op_neg;
  logic                   selector_lane_op_clear;
  logic [1:0]             selector_lane_op_acc;
  logic                   selector_lane_rd_valid;
  logic [1:0]             selector_lane_rd_acc;
  logic [4:0]             selector_lane_rd_shift;
  logic                   selector_lane_rd_wide;

  logic                   selector_resp_p0_en;
  logic                   selector_resp_p0_we;
  logic [8:0]             selector_resp_p0_addr;
  logic [31:0]            selector_resp_p0_wdata;
  logic                   selector_resp_p1_en;
  logic [8:0]             selector_resp_p1_addr;
  logic                   selector_mf_i_p0_en;
  logic                   selector_mf_i_p0_we;
  logic [8:0]             selector_mf_i_p0_addr;
  logic [31:0]            selector_mf_i_p0_wdata;
  logic                   selector_mf_i_p1_en;
  logic [8:0]             selector_mf_i_p1_addr;
  logic                   selector_mf_q_p0_en;
  logic                   selector_mf_q_p0_we;
  logic [8:0]             selector_mf_q_p0_addr;
  logic [31:0]            selector_mf_q_p0_wdata;
  logic                   selector_mf_q_p1_en;
  logic [8:0]             selector_mf_q_p1_addr;
  logic                   selector_corr_p0_en;
  logic                   selector_corr_p0_we;
  logic [8:0]             selector_corr_p0_addr;
  logic [31:0]            selector_corr_p0_wdata;
  logic                   selector_corr_p1_en;
  logic [8:0]             selector_corr_p1_addr;

  logic                   out_valid;
  logic                   out_ready;
  logic [15:0]            out_i;
  logic [15:0]            out_q;
  logic [3:0]             out_code;

  jd_selector #(
    .LANES (LANES)
  ) u_selector (
    .clk               (selector_clk),
    .rst_n             (rst_core_n),
    .clk_en            (selector_clk_en),
    .be_start          (be_start),
    .be_done           (be_done_engine),
    .cfg_c             (cfg_c),
    .cfg_code_en       (cfg_code_en),
    .cfg_s_z           (cfg_s_z),
    .stage             (status_stage),
    .ev_pivot_clip     (ev_pivot_clip),
    .pivot_start       (pivot_start),
    .pivot_codes       (pivot_codes),
    .pivot_done        (pivot_done),
    .pivot_clip        (pivot_clip),
    .own               (own_selector),
    .lane_op_valid     (selector_lane_op_valid),
    .lane_op_a         (selector_lane_op_a),
    .lane_op_b         (selector_lane_op_b),
    .lane_op_conj_a    (selector_lane_op_conj_a),
    .lane_op_conj_b    (selector_lane_op_conj_b),
    .lane_op_neg       (selector_lane_op_neg),
    .lane_op_clear     (selector_lane_op_clear),
    .lane_op_acc       (selector_lane_op_acc),
    .lane_rd_valid     (selector_lane_rd_valid),
    .lane_rd_acc       (selector_lane_rd_acc),
    .lane_rd_shift     (selector_lane_rd_shift),
    .lane_rd_wide      (selector_lane_rd_wide),
    .lane_rd_data      (lane_rd_data),
    .resp_p0_en        (selector_resp_p0_en),
    .resp_p0_we        (selector_resp_p0_we),
    .resp_p0_addr      (selector_resp_p0_addr),
    .resp_p0_wdata     (selector_resp_p0_wdata),
    .resp_p1_en        (selector_resp_p1_en),
    .resp_p1_addr      (selector_resp_p1_addr),
    .resp_p1_rdata     (resp_p1_rdata),
    .mf_i_p0_en        (selector_mf_i_p0_en),
    .mf_i_p0_we        (selector_mf_i_p0_we),
    .mf_i_p0_addr      (selector_mf_i_p0_addr),
    .mf_i_p0_wdata     (selector_mf_i_p0_wdata),
    .mf_i_p1_en        (selector_mf_i_p1_en),
    .mf_i_p1_addr      (selector_mf_i_p1_addr),
    .mf_i_p1_rdata     (mf_i_p1_rdata),
    .mf_q_p0_en        (selector_mf_q_p0_en),
    .mf_q_p0_we        (selector_mf_q_p0_we),
    .mf_q_p0_addr      (selector_mf_q_p0_addr),
    .mf_q_p0_wdata     (selector_mf_q_p0_wdata),
    .mf_q_p1_en        (selector_mf_q_p1_en),
    .mf_q_p1_addr      (selector_mf_q_p1_addr),
    .mf_q_p1_rdata     (mf_q_p1_rdata),
    .corr_p0_en        (selector_corr_p0_en),
    .corr_p0_we        (selector_corr_p0_we),
    .corr_p0_addr      (selector_corr_p0_addr),
    .corr_p0_wdata     (selector_corr_p0_wdata),
    .corr_p1_en        (selector_corr_p1_en),
    .corr_p1_addr      (selector_corr_p1_addr),
    .corr_p1_rdata     (corr_p1_rdata),
    .sym_valid         (out_valid),
    .sym_ready         (out_ready),
    .sym_i             (out_i),
    .sym_q             (out_q),
    .sym_code          (out_code)
  );

  // ==========================================================================
  // Symbol output
  // ==========================================================================

  jd_symbol_out u_symbol_out (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .in_valid      (out_valid),
    .in_ready      (out_ready),
    .in_i          (out_i),
    .in_q          (out_q),
    .in_code       (out_code),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .sym_code      (sym_code),
    .field_done_in (be_done_engine),
    .field_done    (be_done)
  );

  // ==========================================================================
  // Lane feed and lanes
  // ==========================================================================

  logic                   lane_op_valid;
  logic [LANES-1:0][31:0] lane_op_a;
  logic [LANES-1:0][31:0] lane_op_b;
  logic                   lane_op_conj_a;
  logic                   lane_op_conj_b;
  logic                   lane_op_neg;
  logic                   lane_op_clear;
  logic [1:0]             lane_op_acc;
  logic                   lane_rd_valid;
  logic [1:0]             lane_rd_acc;
  logic [4:0]             lane_rd_shift;
  logic                   lane_rd_wide;
  logic                   lane_rd_exact;

  // Ports an engine never drives are tied off here.
  jd_lane_feed #(
    .LANES (LANES)
  ) u_lane_feed (
    .clk                     (clk),
    .rst_n                   (rst_core_n),

    .own_front               (own_front),
    .front_lane_op_valid     (front_lane_op_valid),
    .front_lane_op_a         (front_lane_op_a),
    .front_lane_op_b         (front_lane_op_b),
    .front_lane_op_conj_a    (front_lane_op_conj_a),
    .front_lane_op_conj_b    (front_lane_op_conj_b),
    .front_lane_op_neg       (front_lane_op_neg),
    .front_lane_op_clear     (front_lane_op_clear),
    .front_lane_op_acc       (front_lane_op_acc),
    .front_lane_rd_valid     (front_lane_rd_valid),
    .front_lane_rd_acc       (front_lane_rd_acc),
    .front_lane_rd_shift     (front_lane_rd_shift),
    .front_lane_rd_wide      (front_lane_rd_wide),
    .front_resp_p0_en        (front_resp_p0_en),
    .front_resp_p0_we        (1'b0),
    .front_resp_p0_addr      (front_resp_p0_addr),
    .front_resp_p0_wdata     (32'b0),
    .front_resp_p1_en        (front_resp_p1_en),
    .front_resp_p1_addr      (front_resp_p1_addr),
    .front_mf_i_p0_en        (front_mf_i_p0_en),
    .front_mf_i_p0_we        (front_mf_i_p0_we),
    .front_mf_i_p0_addr      (front_mf_i_p0_addr),
    .front_mf_i_p0_wdata     (front_mf_i_p0_wdata),
    .front_mf_i_p1_en        (front_mf_i_p1_en),
    .front_mf_i_p1_addr      (front_mf_i_p1_addr),
    .front_mf_q_p0_en        (front_mf_q_p0_en),
    .front_mf_q_p0_we        (front_mf_q_p0_we),
    .front_mf_q_p0_addr      (front_mf_q_p0_addr),
    .front_mf_q_p0_wdata     (front_mf_q_p0_wdata),
    .front_mf_q_p1_en        (front_mf_q_p1_en),
    .front_mf_q_p1_addr      (front_mf_q_p1_addr),
    .front_corr_p0_en        (front_corr_p0_en),
    .front_corr_p0_we        (front_corr_p0_we),
    .front_corr_p0_addr      (front_corr_p0_addr),
    .front_corr_p0_wdata     (front_corr_p0_wdata),
    .front_corr_p1_en        (front_corr_p1_en),
    .front_corr_p1_addr      (front_corr_p1_addr),

    .own_pivot               (own_pivot),
    .pivot_lane_op_valid     (pivot_lane_op_valid),
    .pivot_lane_op_a         (pivot_lane_op_a),
    .pivot_lane_op_b         (pivot_lane_op_b),
    .pivot_lane_op_conj_a    (pivot_lane_op_conj_a),
    .pivot_lane_op_conj_b    (pivot_lane_op_conj_b),
    .pivot_lane_op_neg       (pivot_lane_op_neg),
    .pivot_lane_op_clear     (pivot_lane_op_clear),
    .pivot_lane_op_acc       (pivot_lane_op_acc),
    .pivot_lane_rd_valid     (pivot_lane_rd_valid),
    .pivot_lane_rd_acc       (pivot_lane_rd_acc),
    .pivot_lane_rd_shift     (pivot_lane_rd_shift),
    .pivot_lane_rd_wide      (pivot_lane_rd_wide),
    .pivot_lane_rd_exact     (pivot_lane_rd_exact),
    .pivot_resp_p0_en        (pivot_resp_p0_en),
    .pivot_resp_p0_we        (pivot_resp_p0_we),
    .pivot_resp_p0_addr      (pivot_resp_p0_addr),
    .pivot_resp_p0_wdata     (pivot_resp_p0_wdata),
    .pivot_resp_p1_en        (pivot_resp_p1_en),
    .pivot_resp_p1_addr      (pivot_resp_p1_addr),
    .pivot_mf_i_p0_en        (pivot_mf_i_p0_en),
    .pivot_mf_i_p0_we        (pivot_mf_i_p0_we),
    .pivot_mf_i_p0_addr      (pivot_mf_i_p0_addr),
    .pivot_mf_i_p0_wdata     (pivot_mf_i_p0_wdata),
    .pivot_mf_i_p1_en        (pivot_mf_i_p1_en),
    .pivot_mf_i_p1_addr      (pivot_mf_i_p1_addr),
    .pivot_mf_q_p0_en        (pivot_mf_q_p0_en),
    .pivot_mf_q_p0_we        (pivot_mf_q_p0_we),
    .pivot_mf_q_p0_addr      (pivot_mf_q_p0_addr),
    .pivot_mf_q_p0_wdata     (pivot_mf_q_p0_wdata),
    .pivot_mf_q_p1_en        (pivot_mf_q_p1_en),
    .pivot_mf_q_p1_addr      (pivot_mf_q_p1_addr),
    .pivot_corr_p0_en        (pivot_corr_p0_en),
    .pivot_corr_p0_we        (pivot_corr_p0_we),
    .pivot_corr_p0_addr      (pivot_corr_p0_addr),
    .pivot_corr_p0_wdata     (pivot_corr_p0_wdata),
    .pivot_corr_p1_en        (pivot_corr_p1_en),
    .pivot_corr_p1_addr      (pivot_corr_p1_addr),

    .own_selector            (own_selector),
    .selector_lane_op_valid  (selector_lane_op_valid),
    .selector_lane_op_a      (selector_lane_op_a),
    .selector_lane_op_b      (selector_lane_op_b),
    .selector_lane_op_conj_a (selector_lane_op_conj_a),
    .selector_lane_op_conj_b (selector_lane_op_conj_b),
    .selector_lane_op_neg    (selector_lane_op_neg),
    .selector_lane_op_clear  (selector_lane_op_clear),
    .selector_lane_op_acc    (selector_lane_op_acc),
    .selector_lane_rd_valid  (selector_lane_rd_valid),
    .selector_lane_rd_acc    (selector_lane_rd_acc),
    .selector_lane_rd_shift  (selector_lane_rd_shift),
    .selector_lane_rd_wide   (selector_lane_rd_wide),
    .selector_resp_p0_en     (selector_resp_p0_en),
    .selector_resp_p0_we     (selector_resp_p0_we),
    .selector_resp_p0_addr   (selector_resp_p0_addr),
    .selector_resp_p0_wdata  (selector_resp_p0_wdata),
    .selector_resp_p1_en     (selector_resp_p1_en),
    .selector_resp_p1_addr   (selector_resp_p1_addr),
    .selector_mf_i_p0_en     (selector_mf_i_p0_en),
    .selector_mf_i_p0_we     (selector_mf_i_p0_we),
    .selector_mf_i_p0_addr   (selector_mf_i_p0_addr),
    .selector_mf_i_p0_wdata  (selector_mf_i_p0_wdata),
    .selector_mf_i_p1_en     (selector_mf_i_p1_en),
    .selector_mf_i_p1_addr   (selector_mf_i_p1_addr),
    .selector_mf_q_p0_en     (selector_mf_q_p0_en),
    .selector_mf_q_p0_we     (selector_mf_q_p0_we),
    .selector_mf_q_p0_addr   (selector_mf_q_p0_addr),
    .selector_mf_q_p0_wdata  (selector_mf_q_p0_wdata),
    .selector_mf_q_p1_en     (selector_mf_q_p1_en),
    .selector_mf_q_p1_addr   (selector_mf_q_p1_addr),
    .selector_corr_p0_en     (selector_corr_p0_en),
    .selector_corr_p0_we     (selector_corr_p0_we),
    .selector_corr_p0_addr   (selector_corr_p0_addr),
    .selector_corr_p0_wdata  (selector_corr_p0_wdata),
    .selector_corr_p1_en     (selector_corr_p1_en),
    .selector_corr_p1_addr   (selector_corr_p1_addr),

    .gen_resp_p0_en          (gen_resp_p0_en),
    .gen_resp_p0_we          (gen_resp_p0_we),
    .gen_resp_p0_addr        (gen_resp_p0_addr),
    .gen_resp_p0_wdata       (gen_resp_p0_wdata),

    .lane_clk_en             (lane_clk_en),
    .lane_op_valid           (lane_op_valid),
    .lane_op_a               (lane_op_a),
    .lane_op_b               (lane_op_b),
    .lane_op_conj_a          (lane_op_conj_a),
    .lane_op_conj_b          (lane_op_conj_b),
    .lane_op_neg             (lane_op_neg),
    .lane_op_clear           (lane_op_clear),
    .lane_op_acc             (lane_op_acc),
    .lane_rd_valid           (lane_rd_valid),
    .lane_rd_acc             (lane_rd_acc),
    .lane_rd_shift           (lane_rd_shift),
    .lane_rd_wide            (lane_rd_wide),
    .lane_rd_exact           (lane_rd_exact),

    .resp_p0_en              (resp_p0_en),
    .resp_p0_we              (resp_p0_we),
    .resp_p0_addr            (resp_p0_addr),
    .resp_p0_wdata           (resp_p0_wdata),
    .resp_p1_en              (resp_p1_en),
    .resp_p1_addr            (resp_p1_addr),
    .mf_i_p0_en              (mf_i_p0_en),
    .mf_i_p0_we              (mf_i_p0_we),
    .mf_i_p0_addr            (mf_i_p0_addr),
    .mf_i_p0_wdata           (mf_i_p0_wdata),
    .mf_i_p1_en              (mf_i_p1_en),
    .mf_i_p1_addr            (mf_i_p1_addr),
    .mf_q_p0_en              (mf_q_p0_en),
    .mf_q_p0_we              (mf_q_p0_we),
    .mf_q_p0_addr            (mf_q_p0_addr),
    .mf_q_p0_wdata           (mf_q_p0_wdata),
    .mf_q_p1_en              (mf_q_p1_en),
    .mf_q_p1_addr            (mf_q_p1_addr),
    .corr_p0_en              (corr_p0_en),
    .corr_p0_we              (corr_p0_we),
    .corr_p0_addr            (corr_p0_addr),
    .corr_p0_wdata           (corr_p0_wdata),
    .corr_p1_en              (corr_p1_en),
    .corr_p1_addr            (corr_p1_addr)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    jd_lane #(
      .RAW_READ (lane == 0)
    ) u_lane (
      .clk       (lane_clk[lane]),
      .core_clk  (clk),
      .clk_en    (lane_clk_en[lane]),
      .scan_en   (scan_en),
      .rst_n     (rst_core_n),
      .op_valid  (lane_op_valid),
      .op_a      (lane_op_a[lane]),
      .op_b      (lane_op_b[lane]),
      .op_conj_a (lane_op_conj_a),
      .op_conj_b (lane_op_conj_b),
      .op_neg    (lane_op_neg),
      .op_clear  (lane_op_clear),
      .op_acc    (lane_op_acc),
      .rd_valid  (lane_rd_valid),
      .rd_acc    (lane_rd_acc),
      .rd_shift  (lane_rd_shift),
      .rd_wide   (lane_rd_wide),
      .rd_exact  (lane_rd_exact),
      .rd_ready  (lane_rd_ready[lane]),
      .rd_data   (lane_rd_data[lane]),
      .rd_ext    (lane_rd_ext[lane]),
      .rd_raw    (lane_rd_raw[lane])
    );
  end

  // ==========================================================================
  // Memory requests in reset
  // ==========================================================================

  // No request may enter an SRAM wrapper at an edge in reset, so that every
  // port is deselected from the edge after the reset is asserted until it ends.
  logic [19:0] sram_requests;

  assign sram_requests = {che0_p0_en, che0_p1_en, che1_p0_en, che1_p1_en,
                          resp_p0_en, resp_p1_en, mf_i_p0_en, mf_i_p1_en,
                          mf_q_p0_en, mf_q_p1_en, corr_p0_en, corr_p1_en,
                          fact_p0_en, fact_p1_en};

  no_sram_request_in_reset : assert property (@(posedge clk) !rst_core_n |-> sram_requests === 20'd0)
    else $error("engine: SRAM request %05h in reset", sram_requests);

endmodule
