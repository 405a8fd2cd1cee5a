{
  "top": "ftc_top",
  "files": [
    "build/ahb/src/rtl/ftc_pkg.sv",
    "build/ahb/src/rtl/ftc_sram_256x32.sv",
    "build/ahb/src/rtl/ftc_clock_gate.sv",
    "build/ahb/src/rtl/ftc_sync.sv",
    "build/ahb/src/rtl/ftc_reset_sync.sv",
    "build/ahb/src/rtl/ftc_far_bank.sv",
    "build/ahb/src/rtl/ftc_far_filter.sv",
    "build/ahb/src/rtl/ftc_near_table.sv",
    "build/ahb/src/rtl/ftc_group_access.sv",
    "build/ahb/src/rtl/ftc_group.sv",
    "build/ahb/src/rtl/ftc_reset_core.sv",
    "build/ahb/src/rtl/ftc_reset_fabric.sv",
    "build/ahb/src/rtl/ftc_aligner.sv",
    "build/ahb/src/rtl/ftc_broadcast.sv",
    "build/ahb/src/rtl/ftc_top_pipeline.sv",
    "build/ahb/src/rtl/ftc_monitor.sv",
    "build/ahb/src/rtl/ftc_rail.sv",
    "build/ahb/src/rtl/ftc_regfile.sv",
    "build/ahb/src/rtl/ftc_host_core.sv",
    "build/ahb/src/rtl/ftc_ahb_slave.sv",
    "build/ahb/src/rtl/ftc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "fabric_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ftc_tb",
    "files": [
      "build/ahb/src/tb/ftc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/constant.hex",
      "tests/cases/links.hex",
      "tests/cases/saturate.hex",
      "tests/cases/delay.hex",
      "tests/cases/host_eco.hex",
      "tests/cases/monitor.hex",
      "tests/cases/core_reset.hex",
      "tests/cases/fabric_reset_ahb.hex",
      "tests/cases/resets_min.hex",
      "tests/cases/test_mode.hex",
      "tests/cases/rail.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=constant",
      "+test=links",
      "+test=saturate",
      "+test=delay",
      "+test=host_eco",
      "+test=monitor",
      "+test=core_reset",
      "+test=fabric_reset_ahb",
      "+test=resets_min +verilator+rand+reset+2",
      "+test=test_mode",
      "+test=rail"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ahb/src/model/ftc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ftc_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/ftc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_residuals_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
