source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 4_2_repair]
read_top_corner_libraries {SS FF}

# CONSTRAINTS
# As in the setup repair, with the SDC read once the tree is built
set ::clock_tree_built 1
read_top_flow_constraints $design

set_parasitics_estimate
set_clock_wire_estimate
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Before hold repair"
report_corner_timing {SS FF}

# HOLD REPAIR
# At both corners, keeping the setup margin at the slow one. The hold margin covers flat timing,
# which reads hold at the partition boundary a few ps worse than the views.
set setup_margin 10
set hold_margin 6
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# LEGALISATION
# The mirroring follows in a session of its own (4_4_mirror).
detailed_placement
check_placement -verbose

# New buffers join the supply nets
global_connect

estimate_parasitics -placement
puts "After hold repair"
report_corner_timing {SS FF}

write_db [stage_path $design 4_3_hold]
