{
  "top": "history_unit",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_64x64.sv",
    "rtl/register_file_slice.sv",
    "rtl/register_file.sv",
    "rtl/dispatch_stage.sv",
    "rtl/slot_state.sv",
    "rtl/overflow_queue.sv",
    "rtl/capture_crossbar.sv",
    "rtl/retire_unit.sv",
    "rtl/walk_unit.sv",
    "rtl/event_counters.sv",
    "rtl/ring_node.sv",
    "rtl/history_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "history_unit_tb",
    "files": [
      "tb/models/fakeregfile_64x64.sv",
      "model/history_model_pkg.sv",
      "tb/history_unit_ports.sv",
      "tb/history_bench_pkg.sv",
      "tb/history_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=walk",
      "+test=collision",
      "+test=nested",
      "+test=fault",
      "+test=rules",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=operand",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/history_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "retire_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Moudgill and Vassiliadis, Precise Interrupts, IEEE Micro, February 1996"
    ]
  }
}
