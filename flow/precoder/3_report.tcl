source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 3_4_place]
read_top_libraries SS
read_constraints $design func
set_parasitics_estimate
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set report build/$design/reports/place.txt
file delete $report
proc record {line} {
  global report
  set channel [open $report a]
  puts $channel $line
  close $channel
  puts $line
}

# CELLS AND AREA
# Counted by unit, the first level of the hierarchy. Partitions and macros are blocks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {cells 0 taps 0 flops 0 gates 0 slvt 0}
set areas {cells 0.0 taps 0.0 blocks 0.0}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict set areas blocks [expr {[dict get $areas blocks] + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    set path [split [$inst getName] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    dict update units $unit entry {
      dict incr entry count
      dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + $area}]
    }
    if {[string match SDFH* $name]} {
      dict incr counts flops
    }
    if {[string match ICG* $name]} {
      dict incr counts gates
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set free_area [expr {$core_area - [dict get $areas blocks]}]
set cell_area [dict get $areas cells]
set tap_area [dict get $areas taps]

record "CELLS"
record [format "cells %d (flops %d, clock gates %d), taps and endcaps %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] [dict get $counts taps]]
record [format "SLVT share %.1f%% of cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
foreach unit [lsort [dict keys $units]] {
  record [format "  %-12s %6d cells %8.1f um2" $unit [dict get $units $unit count] [dict get $units $unit area]]
}
record [format "die %.3f x %.3f um, core %.1f um2, partitions and macros %.1f um2" \
  [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}] \
  $core_area [dict get $areas blocks]]
record [format "utilization %.1f%% (cells over the core outside partitions and macros, %.1f um2), %.1f%% with taps" \
  [expr {100.0 * $cell_area / $free_area}] $free_area [expr {100.0 * ($cell_area + $tap_area) / $free_area}]]
record ""

# TIMING
# Ideal clock at the slow corner, partitions by their Liberty views, with the derates and
# uncertainty of the functional constraints
record "TIMING"
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {check_setup -verbose}
tee -file $report -append {report_checks -path_delay max -group_path_count 20 -format end -digits 1}
tee -file $report -append {report_checks -path_delay max -fields {fanout cap slew} -digits 1 -group_path_count 3 -endpoint_path_count 1}

# GLOBAL ROUTE ESTIMATE
# Run on this session's copy only, to see congestion before the clock tree
record "GLOBAL ROUTE ESTIMATE"
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
tee -file $report -append {global_route -allow_congestion -congestion_iterations 20 -verbose}

# PICTURE
# The power grid is hidden so that cells and macros show.
save_image -resolution 0.2 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} -display_option {Layers/V5 false} \
  -display_option {Layers/V6 false} -display_option {Layers/V7 false} \
  -display_option {Layers/V8 false} \
  build/$design/place.png
