source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 4_4_mirror]
read_top_libraries SS
set ::clock_tree_built 1
read_top_flow_constraints $design

# No path from scan_en counts in the setup repair (see the repair stage)
set_false_path -from [get_ports scan_en]

set_parasitics_estimate
set_flow_dont_use
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals on M2 to M7, clocks from M4. M8 and M9 carry power only. Critical nets take the
# low-resistance upper layers: on run 13's placement, with ideal clocks, that read -31.6 ps
# against -37.9 ps without.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_iterations 30 -resistance_aware -verbose \
  -congestion_report_file build/$design/reports/congestion.rpt

estimate_parasitics -global_routing
puts "Global route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
write_db build/$design/5_1_grt_unrepaired.odb

# REPAIR
# Routed wires replace the placement estimate. Setup is repaired at SS alone: with both corners
# loaded, repair made no progress in 13 minutes after the tree and again here. The incremental
# global route stopped with GRT-0228 (an edge usage of 65535) when repair began. A second full
# global route in the same session read -222 ps where a fresh session's read -50 ps on the same
# cells: so this stage ends at legalisation, and the next one routes again from scratch.
set setup_margin 10
set setup_iterations 1500
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -max_iterations $setup_iterations
detailed_placement
check_placement -verbose

# New buffers join the supply nets
global_connect

puts "After repair, on the routes before it"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

write_db [stage_path $design 5_1_grt]
