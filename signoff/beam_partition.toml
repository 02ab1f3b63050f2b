include = "signoff/beam_partition.limits.toml"
design = "designs/beam_partition.json"

[files]
synth = "build/beam_partition/1_synth.v"
odb = "build/beam_partition/6_final.odb"
gds = "build/beam_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beam_partition.func.sdc", "constraints/beam_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_partition.shift.sdc", "constraints/beam_partition.sdc"]

[[macro]]
name = "fakeram_256x64"

# PORT BUDGETS
# Revised once from the release run's flat timing (run 12): the worst of the eight contexts
# with 45 ps each way for the top's clock work still to come (specification, budgets and flat
# timing).
[[timing.port]]
name = "*"
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.385]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sym_*"
input_ns = [-0.030, 0.410]

[[timing.port]]
name = "cw_*"
input_ns = [-0.030, 0.420]

[[timing.port]]
name = "res_data*"
output_ns = [-0.085, 0.385]

[[timing.port]]
name = "res_valid"
output_ns = [-0.065, 0.495]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.495]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.030, 0.740]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.090, 0.430]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# BENCH
# Runs from a random start state, through the top as the design's own runs are.
# The simulator takes its own plusargs for that, and each run gives the bench and
# the simulator the same seed.
[[extra_bench]]
top = "precoder_tb"
files = [
  "rtl/matrix_ram.sv",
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
  "rtl/precoder.sv",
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
  "rtl/matrix_ram.sv",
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
  "rtl/precoder.sv",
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
  "+test=paused_vector",
  "+test=random +seed=1",
  "+test=random +seed=2",
]
