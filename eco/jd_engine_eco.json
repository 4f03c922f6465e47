{
  "top": "jd_engine",
  "files": [
    "build/jd_engine_eco/src/rtl/jd_pkg.sv",
    "build/jd_engine_eco/src/rtl/jd_sync.sv",
    "build/jd_engine_eco/src/rtl/jd_reset_sync.sv",
    "build/jd_engine_eco/src/rtl/jd_clock_gate.sv",
    "build/jd_engine_eco/src/rtl/jd_sram_512x32.sv",
    "build/jd_engine_eco/src/rtl/jd_che_port.sv",
    "build/jd_engine_eco/src/rtl/jd_reg_port.sv",
    "build/jd_engine_eco/src/rtl/jd_registers.sv",
    "build/jd_engine_eco/src/rtl/jd_symbol_out.sv",
    "build/jd_engine_eco/src/rtl/jd_sample_window.sv",
    "build/jd_engine_eco/src/rtl/jd_sample_in.sv",
    "build/jd_engine_eco/src/rtl/jd_response_gen.sv",
    "build/jd_engine_eco/src/rtl/jd_lane.sv",
    "build/jd_engine_eco/src/rtl/jd_lane_feed.sv",
    "build/jd_engine_eco/src/rtl/jd_sequencer.sv",
    "build/jd_engine_eco/src/rtl/jd_rsqrt.sv",
    "build/jd_engine_eco/src/rtl/jd_scale.sv",
    "build/jd_engine_eco/src/rtl/jd_pivot.sv",
    "build/jd_engine_eco/src/rtl/jd_selector.sv",
    "build/jd_engine_eco/src/rtl/jd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jd_engine_tb",
    "files": [
      "build/jd_engine_eco/src/tb/jd_port_monitor.sv",
      "build/jd_engine_eco/src/tb/jd_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "model": "build/jd_engine_eco/src/model/jd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/jd_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}