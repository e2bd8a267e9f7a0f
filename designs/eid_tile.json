{
  "top": "eid_tile",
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
    "rtl/eid_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.891, "target_ns": 0.891}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "eid_tile_tb",
    "files": ["tb/icg_model.sv", "tb/eid_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=arith",
      "+test=latency",
      "+test=interval",
      "+test=gaps +seed=1",
      "+test=contention +seed=2",
      "+test=chain +seed=3",
      "+test=edges +ready_hold",
      "+test=stress +seed=5",
      "+test=reset +seed=4",
      "+test=reset +seed=6 +cases=edges",
      "+test=chain +seed=7 +cases=mixed",
      "+test=gaps +seed=8 +cases=edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eid_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/synth/eid_tile.mk", "sdc": ["constraints/eid_tile.sdc"]},
  "goal": {"figure": "tile_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
