source flow/common/setup.tcl
source flow/beam_partition/settings.tcl
source flow/beam_partition/corners.tcl

read_db [stage_path $design 4_2_repair]
read_corner_libraries {SS FF}
set ::clock_tree_built 1
read_flow_constraints $design

# Sign-off holds scan_en in every mode (see the tree stage)
set_false_path -from [get_ports scan_en]

set_parasitics_estimate
set_flow_dont_use

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file build/$design/reports/congestion.rpt

estimate_parasitics -global_routing
puts "Global route, before repair"
report_corner_timing {SS FF}

# REPAIR
# Routed wires replace the placement estimate. Cells that repair moves or adds are routed again.
# Extraction read fast-corner hold up to 8 ps worse than this estimate on port paths, and flat
# timing of the top reads another 4 to 6 ps worse, hence the wide hold margin here.
set setup_margin 10
set hold_margin 20
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file build/$design/reports/congestion_repair.rpt
check_placement -verbose

# New buffers join the supply nets
global_connect

estimate_parasitics -global_routing
puts "Global route, after repair"
report_corner_timing {SS FF}

# ANTENNAS
# The kit has no antenna rules, so the check passes trivially. It stays to catch a changed
# technology LEF.
if {[check_antennas -report_file build/$design/reports/antenna_grt.txt]} {
  error "antenna violations after global route"
}

write_db [stage_path $design 5_1_grt]
