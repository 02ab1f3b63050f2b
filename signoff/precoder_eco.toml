include = ["signoff/precoder.limits.toml", "signoff/precoder_common.toml"]
name = "precoder_eco"
design = "designs/precoder_eco.json"
patience = 4

# The register ECO of release 1.2 on the released top. Its RTL and bench are the patched copies.
[files]
synth = "build/precoder_eco/1_synth.v"
odb = "build/precoder_eco/6_final.odb"
gds = "build/precoder_eco/6_final.gds"

# FROZEN
# The released top's routed database before fill, from which the ECO starts
[frozen]
start = "build/precoder/5_4_vt.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_registers/stream_errors*", "u_registers/is_stream_errors*"]
reason = "the seventeen registers of the STREAM_ERRORS count and its decode are the ECO's own, and each joins the ungated clock leaf nearest to it"

# ECO TARGETS
# Chosen before the ECO's first run, as the specification gives them
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# BENCH
# The top's extra benches on the patched copies, with the register's test
[[extra_bench]]
top = "precoder_tb"
files = [
  "build/precoder_eco/source/tb/register_protocol_monitor.sv",
  "build/precoder_eco/source/tb/result_stream_monitor.sv",
  "build/precoder_eco/source/tb/bench_internal_checks.sv",
  "build/precoder_eco/source/tb/precoder_tb.sv",
]
inc = ["build/precoder_eco/source/tb"]
plusargs = [
  "+test=power_up +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
  "+test=power_up +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=power_up +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
]

[[extra_bench]]
top = "precoder_tb"
files = [
  "build/precoder_eco/source/tb/register_protocol_monitor.sv",
  "build/precoder_eco/source/tb/result_stream_monitor.sv",
  "build/precoder_eco/source/tb/bench_internal_checks.sv",
  "build/precoder_eco/source/tb/precoder_tb.sv",
]
inc = ["build/precoder_eco/source/tb"]
plusargs = [
  "+test=workload",
  "+test=refresh",
  "+test=errors",
  "+test=registers",
  "+test=during_refresh",
  "+test=tracker",
  "+test=stream_errors",
  "+test=error_count",
  "+test=reset",
  "+test=held_request",
  "+test=paused_vector",
  "+test=random +seed=1",
  "+test=random +seed=2",
]
