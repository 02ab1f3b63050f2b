source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 5_1_grt]
read_top_corner_libraries {SS FF}
set ::clock_tree_built 1
read_top_flow_constraints $design
set_false_path -from [get_ports scan_en]
set_parasitics_estimate
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The setup repair's stage holds the slow corner alone. Its last global route is made again
# here, with both corners loaded, for the hold repair's parasitics.
pin_access
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
puts "Global route, before hold repair"
report_corner_timing {SS FF}

# HOLD REPAIR
# Setup repair and rerouting at global route moved hold by up to 30 ps at SS (run 11). The
# margin covers flat timing at the partition pins and the step to extracted wires.
repair_timing -hold -hold_margin $grt_hold_margin -setup_margin 5

# LEGALISATION AND ROUTE
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file build/$design/reports/congestion_hold.rpt
estimate_parasitics -global_routing
puts "Global route, after hold repair"
report_corner_timing {SS FF}

write_db [stage_path $design 5_1_hold]
