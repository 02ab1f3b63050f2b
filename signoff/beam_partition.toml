include = "signoff/beam_partition.limits.toml"
design = "designs/beam_partition.json"

[files]
synth = "build/beam_partition/1_synth.v"
odb = "build/beam_partition/6_final.odb"
gds = "build/beam_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beam_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# PORT BUDGETS
# Half the period on each side of every pin, from the mean clock arrival,
# until the first flat timing revises them.
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = "cw_*"
modes = ["func"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.4444]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
