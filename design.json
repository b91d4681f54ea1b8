{
  "top": "pbs_shredder",
  "files": [
    "rtl/pbs_pkg.sv",
    "rtl/pbs_clock_gate.sv",
    "rtl/pbs_sync_bit.sv",
    "rtl/pbs_reset_sync.sv",
    "rtl/pbs_record_buffer.sv",
    "rtl/pbs_schema_table.sv",
    "rtl/pbs_reorder_bank.sv",
    "rtl/pbs_input.sv",
    "rtl/pbs_dispatch.sv",
    "rtl/pbs_framer.sv",
    "rtl/pbs_lane.sv",
    "rtl/pbs_crossbar.sv",
    "rtl/pbs_group.sv",
    "rtl/pbs_output.sv",
    "rtl/pbs_ring_node.sv",
    "rtl/pbs_config.sv",
    "rtl/pbs_shredder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "pbs_shredder_tb",
    "files": [
      "tb/pbs_shredder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=ready +seed=1",
      "+test=schema",
      "+test=reset",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=records",
      "+test=repeated",
      "+test=hotspot",
      "+test=status"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pbs_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pbs_shredder_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fields_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
