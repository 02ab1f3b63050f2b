source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 5_4_vt]

# FILL
# Plain fillers only: decap cells added after routing can break spacing to the wires.
# One filler of each flavour, since rows take the implant of their neighbours (DPL-0050 with
# LVT fillers alone), as in the partition
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose

# Fillers join the supply nets
global_connect

write_db [stage_path $design 6_1_fill]
