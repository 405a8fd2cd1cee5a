{
  "top": "ftc_group",
  "files": [
    "rtl/ftc_pkg.sv",
    "rtl/ftc_sram_256x32.sv",
    "rtl/ftc_clock_gate.sv",
    "rtl/ftc_sync.sv",
    "rtl/ftc_reset_sync.sv",
    "rtl/ftc_far_bank.sv",
    "rtl/ftc_far_filter.sv",
    "rtl/ftc_near_table.sv",
    "rtl/ftc_group_access.sv",
    "rtl/ftc_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ftc_tb",
    "files": [
      "rtl/ftc_reset_core.sv",
      "rtl/ftc_reset_fabric.sv",
      "rtl/ftc_aligner.sv",
      "rtl/ftc_broadcast.sv",
      "rtl/ftc_top_pipeline.sv",
      "rtl/ftc_monitor.sv",
      "rtl/ftc_regfile.sv",
      "rtl/ftc_host_core.sv",
      "rtl/ftc_ahb_slave.sv",
      "rtl/ftc_top.sv",
      "tb/ftc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/constant.hex",
      "tests/cases/links.hex",
      "tests/cases/saturate.hex",
      "tests/cases/delay.hex",
      "tests/cases/host.hex",
      "tests/cases/monitor.hex",
      "tests/cases/core_reset.hex",
      "tests/cases/fabric_reset.hex",
      "tests/cases/resets_min.hex",
      "tests/cases/test_mode.hex"
    ],
    "seconds": 10,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=constant",
      "+test=links",
      "+test=saturate",
      "+test=delay",
      "+test=host",
      "+test=monitor",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets_min +verilator+rand+reset+2",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ftc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/group.mk",
    "sdc": [
      "constraints/ftc_group.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}