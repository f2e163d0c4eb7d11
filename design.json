{
  "top": "uop_cache",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/thermal_droop_sensor.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x256.v",
    "rtl/plru_tree.v",
    "rtl/tag_lookup.v",
    "rtl/fill_group_compare.v",
    "rtl/fill_occupancy.v",
    "rtl/fill_line_queue.v",
    "rtl/fill_packer.v",
    "rtl/bank_array.v",
    "rtl/field_crossbar.v",
    "rtl/output_skid.v",
    "rtl/ring_node.v",
    "rtl/sensor_if.v",
    "rtl/uop_cache.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "uop_cache_tb",
    "files": [
      "tb/uop_model.sv",
      "tb/ring_master.sv",
      "tb/uop_cache_tb.sv",
      "models/fakeram_256x64.v",
      "models/fakeram7_64x256.v",
      "models/thermal_droop_sensor.v"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +period_ns=0.9375",
      "+test=idle +period_ns=0.9375",
      "+test=fill +period_ns=0.9375",
      "+test=dedup +period_ns=0.9375",
      "+test=sameset +period_ns=0.9375",
      "+test=stall +period_ns=0.9375",
      "+test=random +seed=1 +period_ns=0.9375",
      "+test=random +seed=2 +period_ns=0.9375",
      "+test=ring_flush +period_ns=0.9375",
      "+test=resets +period_ns=0.9375",
      "+test=ring_resets +period_ns=0.9375",
      "+test=fill_lookup +period_ns=0.9375"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/uop_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "thermal_droop_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "hit_gops",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
