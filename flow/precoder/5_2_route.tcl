source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 5_1_hold]

# DETAILED ROUTE
# The guides of the global route are kept in the database.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route \
  -output_drc build/$design/reports/route_drc.rpt \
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
