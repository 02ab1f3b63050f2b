include = ["signoff/precoder.limits.toml", "signoff/precoder_common.toml"]
design = "designs/precoder.json"
patience = 4

[files]
synth = "build/precoder/1_synth.v"
odb = "build/precoder/6_final.odb"
gds = "build/precoder/6_final.gds"

# BENCH
# Runs from a random start state. The simulator takes its own plusargs for that,
# and each run gives the bench and the simulator the same seed.
[[extra_bench]]
top = "precoder_tb"
files = [
  "tb/register_protocol_monitor.sv",
  "tb/result_stream_monitor.sv",
  "tb/bench_internal_checks.sv",
  "tb/precoder_tb.sv",
]
inc = ["tb"]
plusargs = [
  "+test=power_up +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
  "+test=power_up +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=power_up +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
]

# The design's runs again with assertions on the pins of the clock gates, the
# coefficient macros and the top's ports (tb/bench_internal_checks.sv). The
# design's own bench may not bind into the design, so they stand here.
[[extra_bench]]
top = "precoder_tb"
files = [
  "tb/register_protocol_monitor.sv",
  "tb/result_stream_monitor.sv",
  "tb/bench_internal_checks.sv",
  "tb/precoder_tb.sv",
]
inc = ["tb"]
plusargs = [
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
  "+test=random +seed=2",
]
