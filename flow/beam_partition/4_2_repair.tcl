source flow/common/setup.tcl
source flow/beam_partition/settings.tcl
source flow/beam_partition/corners.tcl

read_db [stage_path $design 4_1_cts]
read_corner_libraries {SS FF}

# CONSTRAINTS
# With the tree built, the SDC gives each port budget a reference pin at the mean register
# arrival of every corner.
set ::clock_tree_built 1
read_flow_constraints $design

# Sign-off holds scan_en at 0 or 1 in every mode, so no path starts there. Left free in the flow
# only to buffer its fanout and expose the shift paths, it would otherwise send repair after
# the clock gates' test enables at the functional period.
set_false_path -from [get_ports scan_en]

set_parasitics_estimate
set_clock_wire_estimate
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

puts "Before repair"
report_corner_timing {SS FF}

# TIMING REPAIR
# Flat timing of the top reads hold inside the partition 4 to 6 ps worse than the partition
# alone, so hold is repaired with that margin. The setup margin covers routing.
set setup_margin 10
set hold_margin 6
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers join the supply nets
global_connect

estimate_parasitics -placement
puts "After repair"
report_corner_timing {SS FF}

write_db [stage_path $design 4_2_repair]
