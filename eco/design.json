{
  "top": "rast",
  "files": [
    "build/eco/rtl/rast_pkg.sv",
    "build/eco/rtl/rast_clock_gate.sv",
    "build/eco/rtl/rast_sync.sv",
    "build/eco/rtl/rast_reset_sync.sv",
    "build/eco/rtl/rast_sram_256x64.sv",
    "build/eco/rtl/rast_sram_128x64.sv",
    "build/eco/rtl/rast_sram_256x128.sv",
    "build/eco/rtl/rast_fill.sv",
    "build/eco/rtl/rast_tile_ctrl.sv",
    "build/eco/rtl/rast_walker.sv",
    "build/eco/rtl/rast_bcast.sv",
    "build/eco/rtl/rast_profile_table.sv",
    "build/eco/rtl/rast_profile.sv",
    "build/eco/rtl/rast_lane.sv",
    "build/eco/rtl/rast_tile_wr.sv",
    "build/eco/rtl/rast_fmt.sv",
    "build/eco/rtl/rast_pass.sv",
    "build/eco/rtl/rast_ring.sv",
    "build/eco/rtl/rast_cfg_cdc.sv",
    "build/eco/rtl/rast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rast_tb",
    "files": [
      "build/eco/tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +then=tone_workload",
      "+test=flags +then=tone_levels",
      "+test=config",
      "+test=ring +then=tone_write",
      "+test=starts +then=tone_commit",
      "+test=core_reset +then=tone_reset",
      "+test=ring_reset +then=tone_write",
      "+test=reset_commit +then=tone_config",
      "+test=stalls +seed=2 +case=basic +then=tone_levels",
      "+test=core_reset +seed=2 +then=tone_reset",
      "+test=ring_reset +seed=3 +then=tone_commit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rast_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
