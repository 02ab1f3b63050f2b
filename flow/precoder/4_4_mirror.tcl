source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 4_3_hold]
read_top_corner_libraries {SS FF}
set ::clock_tree_built 1
read_top_flow_constraints $design

set_parasitics_estimate
set_clock_wire_estimate
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# MIRRORING
# On the legalized database that the hold stage saved. Run in the session that legalized the
# hold buffers, the mirroring turned up to six cells one way or the other from run to run, each
# between orientations that score alike; from the saved database it gives one result.
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "After mirroring"
report_corner_timing {SS FF}

write_db [stage_path $design 4_4_mirror]
