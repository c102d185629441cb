{
  "top": "sja_top",
  "files": [
    "rtl/sja_pkg.sv",
    "rtl/sja_agg.sv",
    "rtl/sja_agg_bank.sv",
    "rtl/sja_agg_fifo.sv",
    "rtl/sja_agg_merge.sv",
    "rtl/sja_bank_arbiter.sv",
    "rtl/sja_clock_gate.sv",
    "rtl/sja_config.sv",
    "rtl/sja_control.sv",
    "rtl/sja_crossing_core.sv",
    "rtl/sja_event_counter.sv",
    "rtl/sja_issue.sv",
    "rtl/sja_lane.sv",
    "rtl/sja_reset_sync.sv",
    "rtl/sja_rf_128x64.sv",
    "rtl/sja_rf_32x46.sv",
    "rtl/sja_ring_node.sv",
    "rtl/sja_section.sv",
    "rtl/sja_section_bank.sv",
    "rtl/sja_section_hash.sv",
    "rtl/sja_section_queue.sv",
    "rtl/sja_section_seeds.sv",
    "rtl/sja_sram_256x64.sv",
    "rtl/sja_steer.sv",
    "rtl/sja_sync.sv",
    "rtl/sja_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "sja_tb",
    "files": [
      "tb/sja_tb_pkg.sv",
      "tb/sja_tb_model.sv",
      "tb/sja_lane_sender.sv",
      "tb/sja_result_monitor.sv",
      "tb/sja_ring_master.sv",
      "tb/sja_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=double_grant",
      "+test=epoch",
      "+test=flush",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=hot_group",
      "+test=clear",
      "+test=aliasing",
      "+test=contention"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sja_model.py",
  "macros": [
    "sja_section",
    "sja_agg",
    "fakeregfile_32x46",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sja_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "BitBlender: multi-stream Bloom filter acceleration (paper), sections 2 and 3",
      "Distributed Crossbar Schedulers (OSMOSIS, HPSR 2006 slides), pointer-based parallel iterative matching"
    ]
  }
}
