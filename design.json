{
  "top": "joliet_xp",
  "files": [
    "rtl/jx_pkg.sv",
    "rtl/arrival_bitmap.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/config_registers.sv",
    "rtl/config_unit.sv",
    "rtl/crossbar.sv",
    "rtl/dev_store.sv",
    "rtl/error_counter.sv",
    "rtl/fill_stage.sv",
    "rtl/joliet_xp.sv",
    "rtl/link_control.sv",
    "rtl/mesh_input.sv",
    "rtl/output_arbiter.sv",
    "rtl/output_register.sv",
    "rtl/release_arbiter.sv",
    "rtl/release_skid.sv",
    "rtl/reset_sync.sv",
    "rtl/staging_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "joliet_xp_tb",
    "files": [
      "model/jx_ref_pkg.sv",
      "tb/jx_scoreboard.sv",
      "tb/jx_pins.sv",
      "tb/jx_bench.sv",
      "tb/joliet_xp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets,link_reset,reset_release",
      "+test=link_toggle",
      "+test=store_recovery,flush_count,pick_timing",
      "+test=device_link_drop",
      "+test=back_to_back",
      "+test=release_ready",
      "+test=errors",
      "+test=config",
      "+test=fill"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jx_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": 27000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
