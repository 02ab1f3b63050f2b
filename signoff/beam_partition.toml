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
# Half the functional period on each side of every pin, from the mean clock
# arrival, until the first flat timing revises them.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
