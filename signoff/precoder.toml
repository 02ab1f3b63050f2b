include = "signoff/precoder.limits.toml"
design = "designs/precoder.json"
patience = 4

[files]
synth = "build/precoder/1_synth.v"
odb = "build/precoder/6_final.odb"
gds = "build/precoder/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/precoder.func.sdc", "constraints/precoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/precoder.shift.sdc", "constraints/precoder.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "beam_partition"
lef = "build/beam_partition/beam_partition.lef"
gds = "build/beam_partition/6_final.gds"
lib = { slow = "build/beam_partition/beam_partition_SS.lib", typical = "build/beam_partition/beam_partition_TT.lib", fast = "build/beam_partition/beam_partition_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# PORT BUDGETS
# The limits give the symbol, result and register budgets in the functional
# mode. This entry covers reset and scan, and every port in the shift mode, at
# the smallest budget in the constraints (222.2 ps on the scan ports).
[[timing.port]]
name = "*"
input_ns = [0.0, 0.2222]
output_ns = [0.0, 0.2222]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
