source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 5_2_route]

# FILL
# Plain fillers only: decap cells added after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose

# Fillers join the supply nets
global_connect

write_db [stage_path $design 6_1_fill]
