{
  "top": "history_unit",
  "files": [
    "build/final/src/rtl/clock_gate.sv",
    "build/final/src/rtl/bit_synchronizer.sv",
    "build/final/src/rtl/reset_synchronizer.sv",
    "build/final/src/rtl/sram_64x64.sv",
    "build/final/src/rtl/register_file_slice.sv",
    "build/final/src/rtl/parity_generator.sv",
    "build/final/src/rtl/written_bits.sv",
    "build/final/src/rtl/register_file.sv",
    "build/final/src/rtl/dispatch_stage.sv",
    "build/final/src/rtl/slot_state.sv",
    "build/final/src/rtl/overflow_queue.sv",
    "build/final/src/rtl/capture_crossbar.sv",
    "build/final/src/rtl/byte_check.sv",
    "build/final/src/rtl/retire_unit.sv",
    "build/final/src/rtl/walk_unit.sv",
    "build/final/src/rtl/event_counters.sv",
    "build/final/src/rtl/error_report.sv",
    "build/final/src/rtl/ring_node.sv",
    "build/final/src/rtl/history_unit.sv"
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
      "build/final/src/tb/models/fakeregfile_64x64.sv",
      "build/final/src/model/history_model_pkg.sv",
      "build/final/src/tb/history_unit_ports.sv",
      "build/final/src/tb/history_bench_pkg.sv",
      "build/final/src/tb/history_unit_tb.sv"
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
  "model": "build/final/src/model/history_model_pkg.sv",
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
