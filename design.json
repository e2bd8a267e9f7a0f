{
  "top": "eid_top",
  "files": [
    "rtl/eid_clock_gate.sv",
    "rtl/eid_bus_stage.sv",
    "rtl/eid_ring_accum.sv",
    "rtl/eid_recip.sv",
    "rtl/eid_normalize.sv",
    "rtl/eid_weight_buffer.sv",
    "rtl/eid_hidden_mac.sv",
    "rtl/eid_output_layer.sv",
    "rtl/eid_backend.sv",
    "rtl/eid_result_stage.sv",
    "rtl/eid_tile.sv",
    "rtl/eid_sync.sv",
    "rtl/eid_reset_sync.sv",
    "rtl/eid_sram_256x128.sv",
    "rtl/eid_round_robin.sv",
    "rtl/eid_cfg_crossing.sv",
    "rtl/eid_status_crossing.sv",
    "rtl/eid_wmem_crossing.sv",
    "rtl/eid_apb_regs.sv",
    "rtl/eid_feeder.sv",
    "rtl/eid_seed_fifo.sv",
    "rtl/eid_dispatch.sv",
    "rtl/eid_window_reader.sv",
    "rtl/eid_weight_server.sv",
    "rtl/eid_collector.sv",
    "rtl/eid_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eid_top_tb",
    "files": [
      "tb/icg_model.sv",
      "tb/fakeram_256x128.sv",
      "tb/eid_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_phi",
      "+test=stream_rules",
      "+test=halves_weights",
      "+test=edges",
      "+test=reset_compute",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=contention",
      "+test=paced",
      "+test=weight_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eid_model.py",
  "macros": [
    "fakeram_256x128",
    "eid_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/eid_top.mk",
    "sdc": [
      "constraints/eid_top.sdc"
    ]
  },
  "goal": {
    "figure": "seeds_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
