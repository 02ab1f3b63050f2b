source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 4_1_scan_order]
read_top_libraries SS

# CONSTRAINTS
# With the tree built, the SDC gives each port budget a reference pin at the mean register
# arrival of every corner.
set ::clock_tree_built 1
read_top_flow_constraints $design

# No setup path from scan_en counts at the functional period. Left free in the flow only to
# buffer its fanout and expose the shift paths, it would otherwise send repair after the clock
# gates' test enables. Its hold is repaired in the hold stages.
set_false_path -from [get_ports scan_en]

set_parasitics_estimate
set_clock_wire_estimate
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1

# SETUP REPAIR
# At the slow corner alone: with the fast corner loaded too, repair made no visible progress in
# 13 minutes. Hold follows in a session with both corners. The effort is bounded to the worst
# fifth of the endpoints for total slack and a fixed number of moves.
set setup_margin 10
set setup_iterations 3000
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -max_iterations $setup_iterations

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers join the supply nets
global_connect

estimate_parasitics -placement
puts "After repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db [stage_path $design 4_2_repair]
