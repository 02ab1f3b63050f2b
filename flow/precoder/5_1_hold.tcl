source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 5_1_grt]
read_top_corner_libraries {SS FF}
set ::clock_tree_built 1
read_top_flow_constraints $design
set_parasitics_estimate
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The setup repair's stage holds the slow corner alone and ends at legalisation. The nets are
# routed here once, with both corners loaded; a second full global route in one session reads
# far worse than a fresh one (see the setup repair's stage).
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_iterations 30 -resistance_aware -verbose \
  -congestion_report_file build/$design/reports/congestion.rpt
estimate_parasitics -global_routing
puts "Global route, before hold repair"
report_corner_timing {SS FF}

# HOLD REPAIR
# Setup repair moved hold by up to 30 ps at SS in run 11, and here the scan inputs of the
# tracker's gated registers read -17.5 ps at FF, where a slow leaf of one gate meets the flop
# of the next. The margin covers flat timing at the partition pins and the step to extracted
# wires. The repair stops with RSZ-0064 after a few moves on these scan inputs, though their
# setup slack is over 700 ps; the rest get delay buffers of their own in front of the pin.
# insert_buffer crashed in naming the buffer (signal 11) unless given the names.
repair_timing -hold -hold_margin $grt_hold_margin -setup_margin 5
set block [ord::get_db_block]
set added 0
foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $grt_hold_margin] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![string match */SI $name]} {
    continue
  }
  set count [expr {int(ceil(($grt_hold_margin - [get_property $path slack]) / $hold_buffer_delay))}]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name hold_scan_$added \
      -net_name hold_scan_net_$added -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr added
  }
}
puts "Hold buffers on scan inputs: $added"

# LEGALISATION
# The next stage routes the nets again from scratch, so no global route is made here after
# the changes (a second one in one session reads far worse, see above).
detailed_placement
check_placement -verbose
global_connect

write_db [stage_path $design 5_1_hold]
