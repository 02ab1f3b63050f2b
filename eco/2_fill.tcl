source flow/common/setup.tcl
source flow/precoder/settings.tcl

set eco_build $::env(ECO_BUILD)
read_db $eco_build/1_eco.odb

# FILL
# The release's fillers, one of each flavour
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $eco_build/2_fill.odb
