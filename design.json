{
  "top": "cfw",
  "files": [
    "rtl/cfw_pkg.sv",
    "rtl/cfw_clock_gate.sv",
    "rtl/cfw_sync.sv",
    "rtl/cfw_reset_sync.sv",
    "rtl/cfw_port_clear.sv",
    "rtl/cfw_sram_256x64.sv",
    "rtl/cfw_sram_256x128.sv",
    "rtl/cfw_rf_128x64.sv",
    "rtl/cfw_framer.sv",
    "rtl/cfw_slot_decode.sv",
    "rtl/cfw_home_table.sv",
    "rtl/cfw_perm_table.sv",
    "rtl/cfw_snoop_tracker.sv",
    "rtl/cfw_verdict.sv",
    "rtl/cfw_rewrite.sv",
    "rtl/cfw_outbound.sv",
    "rtl/cfw_error_queue.sv",
    "rtl/cfw_violation_log.sv",
    "rtl/cfw_regs.sv",
    "rtl/cfw_reg_bridge.sv",
    "rtl/cfw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "cfw_tb",
    "files": [
      "tb/cfw_ref_model.sv",
      "tb/cfw_stim.sv",
      "tb/cfw_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/review_mixed.hex",
      "tests/cases/review_completions.hex",
      "tests/cases/log_four.hex",
      "tests/cases/stale_offsets.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review1",
      "+test=review2",
      "+test=review3",
      "+test=review4",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=tables",
      "+test=commit_wait"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cfw_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_inbound_gbps",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/plan.rst"
    ]
  }
}