{
  "top": "porgy",
  "files": [
    "rtl/porgy_pkg.sv",
    "rtl/porgy_clock_gate.sv",
    "rtl/porgy_reset_sync.sv",
    "rtl/porgy_sram_256x32.sv",
    "rtl/porgy_sram_128x64.sv",
    "rtl/porgy_sram_256x128.sv",
    "rtl/porgy_sram_64x256.sv",
    "rtl/porgy_rf_128x64.sv",
    "rtl/porgy_ingress.sv",
    "rtl/porgy_control.sv",
    "rtl/porgy_mesh.sv",
    "rtl/porgy_fetch.sv",
    "rtl/porgy_sampler.sv",
    "rtl/porgy_moments.sv",
    "rtl/porgy_solver.sv",
    "rtl/porgy_grid.sv",
    "rtl/porgy_rowinterp.sv",
    "rtl/porgy_apply.sv",
    "rtl/porgy_egress.sv",
    "rtl/porgy_mbist.sv",
    "rtl/porgy_warp.sv",
    "rtl/porgy_carry_save.sv",
    "rtl/porgy_solver_divider.sv",
    "rtl/porgy_solver_mac.sv",
    "rtl/porgy_booth_encode.sv",
    "rtl/porgy_booth_rows.sv",
    "rtl/porgy.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "porgy_tb",
    "files": [
      "tb/porgy_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=fabric_error +ram_fault=g_row[2]:sa1:113:3 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=mbist_fault +ram_fault=u_mesh0:sa1:17:19,g_ref[3]:sa0:254:127,u_moment0:sa0:17:3,u_grid_a1:bridge:200:2",
      "+test=packet_wait",
      "+test=error_grid"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/porgy",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/porgy_func.sdc"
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