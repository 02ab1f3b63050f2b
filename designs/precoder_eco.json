{
  "top": "precoder",
  "files": [
    "build/precoder_eco/source/rtl/clock_gate.sv",
    "build/precoder_eco/source/rtl/coefficient_ram.sv",
    "build/precoder_eco/source/rtl/matrix_ram.sv",
    "build/precoder_eco/source/rtl/partition_booth_encoder.sv",
    "build/precoder_eco/source/rtl/complex_multiplier.sv",
    "build/precoder_eco/source/rtl/partition_write_buffer.sv",
    "build/precoder_eco/source/rtl/partition_accumulator.sv",
    "build/precoder_eco/source/rtl/beam_partition.sv",
    "build/precoder_eco/source/rtl/engine_divider.sv",
    "build/precoder_eco/source/rtl/engine_multiplier.sv",
    "build/precoder_eco/source/rtl/engine_pivot_row.sv",
    "build/precoder_eco/source/rtl/engine_rounding.sv",
    "build/precoder_eco/source/rtl/update_engine.sv",
    "build/precoder_eco/source/rtl/depol_tracker.sv",
    "build/precoder_eco/source/rtl/reg_port.sv",
    "build/precoder_eco/source/rtl/spine_input.sv",
    "build/precoder_eco/source/rtl/spine_station.sv",
    "build/precoder_eco/source/rtl/spine_writes.sv",
    "build/precoder_eco/source/rtl/spine_output.sv",
    "build/precoder_eco/source/rtl/precoder.sv"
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
      "build/precoder_eco/source/tb/register_protocol_monitor.sv",
      "build/precoder_eco/source/tb/result_stream_monitor.sv",
      "build/precoder_eco/source/tb/precoder_tb.sv"
    ],
    "inc": [
      "build/precoder_eco/source/tb"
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
      "+test=error_count",
      "+test=reset",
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
