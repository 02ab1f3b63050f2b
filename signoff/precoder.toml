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
