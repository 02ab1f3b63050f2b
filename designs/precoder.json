{
  "top": "precoder",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/coefficient_ram.sv",
    "rtl/matrix_ram.sv",
    "rtl/partition_booth_encoder.sv",
    "rtl/complex_multiplier.sv",
    "rtl/partition_write_buffer.sv",
    "rtl/partition_accumulator.sv",
    "rtl/beam_partition.sv",
    "rtl/engine_divider.sv",
    "rtl/engine_multiplier.sv",
    "rtl/engine_pivot_row.sv",
    "rtl/engine_rounding.sv",
    "rtl/update_engine.sv",
    "rtl/depol_tracker.sv",
    "rtl/reg_port.sv",
    "rtl/spine_input.sv",
    "rtl/spine_station.sv",
    "rtl/spine_writes.sv",
    "rtl/spine_output.sv",
    "rtl/precoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "precoder_tb",
    "files": [
      "tb/register_protocol_monitor.sv",
      "tb/result_stream_monitor.sv",
      "tb/precoder_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=refresh",
      "+test=errors",
      "+test=registers",
      "+test=during_refresh",
      "+test=tracker",
      "+test=stream_errors",
      "+test=reset",
      "+test=held_request",
      "+test=paused_vector",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/precoder.py",
  "macros": [
    "fakeram_256x64",
    "beam_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/precoder/config.mk",
    "sdc": [
      "constraints/precoder.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
