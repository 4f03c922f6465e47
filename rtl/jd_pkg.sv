// ============================================================================
// jd_pkg.sv: shared sizes and latencies of the engine
// ============================================================================

package jd_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  parameter int LANES             = 4;
  parameter int ANTENNA_SAMPLES   = 367;
  parameter int SLOT_SAMPLES      = 5872;

  // ==========================================================================
  // Latencies in clk cycles
  // ==========================================================================

  // Memory request in cycle c, read data held from cycle c + 3
  parameter int SRAM_READ_LATENCY = 3;

  // Lane read in cycle c, rd_ready and rd_data in cycle c + 6
  parameter int LANE_READ_LATENCY = 6;

  // Lane read in cycle c, unrounded real part rd_raw in cycle c + 3
  parameter int LANE_RAW_LATENCY  = 3;

  // Lane op in cycle c, in the accumulate stage in cycle c + 3
  parameter int LANE_ACCUMULATE   = 3;

  // Cycles the lane clock runs on after the last command
  parameter int LANE_DRAIN        = 8;

endpackage
