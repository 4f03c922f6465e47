{
  "top": "jd_engine",
  "files": [
    "rtl/jd_pkg.sv",
    "rtl/jd_sync.sv",
    "rtl/jd_reset_sync.sv",
    "rtl/jd_clock_gate.sv",
    "rtl/jd_sram_512x32.sv",
    "rtl/jd_che_port.sv",
    "rtl/jd_reg_port.sv",
    "rtl/jd_registers.sv",
    "rtl/jd_symbol_out.sv",
    "rtl/jd_sample_window.sv",
    "rtl/jd_sample_in.sv",
    "rtl/jd_response_gen.sv",
    "rtl/jd_lane.sv",
    "rtl/jd_lane_feed.sv",
    "rtl/jd_sequencer.sv",
    "rtl/jd_rsqrt.sv",
    "rtl/jd_scale.sv",
    "rtl/jd_pivot.sv",
    "rtl/jd_selector.sv",
    "rtl/jd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.8, "target_ns": 12.8},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "jd_engine_tb",
    "files": ["tb/jd_port_monitor.sv", "tb/jd_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=c8",
      "+test=few",
      "+test=zf",
      "+test=clip",
      "+test=stalls +seed=1",
      "+test=regs",
      "+test=busy",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=reset_regport"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jd_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/jd_engine.sdc"]},
  "goal": {"figure": "bench_slot_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
