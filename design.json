{
  "top": "cliffside",
  "files": [
    "rtl/cliffside_pkg.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bin_index.sv",
    "rtl/cliffside.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/dose_bypass.sv",
    "rtl/dose_update.sv",
    "rtl/engine_status.sv",
    "rtl/input_control.sv",
    "rtl/kernel_lane.sv",
    "rtl/neighbor_search.sv",
    "rtl/operand_crossbar.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/shot_emit.sv",
    "rtl/shot_ingest.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/update_tracker.sv",
    "rtl/window_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cliffside_tb",
    "files": [
      "tb/cliffside_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stalls +case=mixed +seed=1",
      "+test=stalls +case=gaps +seed=2",
      "+test=stream +case=contrast +seed=10",
      "+test=overflow +seed=3",
      "+test=core_reset +seed=4",
      "+test=reg_reset +seed=5",
      "+test=both_resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=tables +seed=7",
      "+test=output_hold +seed=8",
      "+test=registers +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cliffside_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_term",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
