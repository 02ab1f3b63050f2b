source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 5_1_hold]
puts "Tree root rules taken off [clear_tree_root_rules] nets"

# GLOBAL ROUTE
# Made here once, on the cells as the hold repair left them: a second global route in one
# session read far worse than a fresh one (-222 against -50 ps at SS).
read_top_corner_libraries {SS FF}
set ::clock_tree_built 1
read_top_flow_constraints $design
set_parasitics_estimate
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_iterations 30 -resistance_aware -verbose \
  -congestion_report_file build/$design/reports/congestion_route.rpt
estimate_parasitics -global_routing
puts "Global route"
report_corner_timing {SS FF}

# DETAILED ROUTE
# A marker report is written after every pass (route_drc.rpt-<pass>.rpt), so that the last
# passes can be mapped over the floorplan (make marker-map).
detailed_route \
  -output_drc build/$design/reports/route_drc.rpt \
  -drc_report_iter_step 1 \
  -output_maze build/$design/reports/route_maze.log \
  -droute_end_iter 64 \
  -verbose 1

# CHECKS
# The database is written first, so that a failed route can be looked at.
write_db [stage_path $design 5_2_route]

set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "detailed route left $markers violations"
}
