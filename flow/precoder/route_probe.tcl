# ROUTE PROBE
# The route stage's global and detailed route on a copy of its input, for diagnosis: the detailed
# route stops after PROBE_PASSES passes and writes its markers after every pass into PROBE_OUT
# (route_drc.rpt-N.rpt, as the router names them). Nothing here feeds the build; the route stage
# itself is 5_2_route.tcl, whose global route and router settings this repeats. PROBE_TRIAL, if
# set, names a Tcl file sourced on the database before routing, for a trial change.
source flow/common/setup.tcl
source flow/precoder/settings.tcl
set out $::env(PROBE_OUT)
file mkdir $out
read_db [stage_path $design 5_1_hold]
puts "Tree root rules taken off [clear_tree_root_rules] nets"
if {[info exists ::env(PROBE_TRIAL)] && $::env(PROBE_TRIAL) ne ""} {
  source $::env(PROBE_TRIAL)
}

read_top_corner_libraries {SS FF}
set ::clock_tree_built 1
read_top_flow_constraints $design
set_false_path -from [get_ports scan_en]
set_parasitics_estimate
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_iterations 30 -resistance_aware -verbose \
  -congestion_report_file $out/congestion_route.rpt
estimate_parasitics -global_routing
puts "Global route"
report_corner_timing {SS FF}

puts "Detailed route from [clock format [clock seconds] -format %T -gmt 1] UTC"
detailed_route \
  -output_drc $out/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $::env(PROBE_PASSES) \
  -verbose 1
puts "Detailed route to [clock format [clock seconds] -format %T -gmt 1] UTC"
