source flow/common/setup.tcl
source flow/beam_partition/settings.tcl

read_db [stage_path $design 3_4_place]
read_libraries SS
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {cells 0 taps 0 flops 0 gates 0 slvt 0}
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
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
set cell_area [dict get $areas cells]
set macro_area [dict get $areas macros]
set tap_area [dict get $areas taps]

record "CELLS"
record [format "cells %d (flops %d, clock gates %d), taps and endcaps %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] [dict get $counts taps]]
record [format "SLVT share %.1f%% of cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
record [format "cell area %.1f um2, macros %.1f um2, taps %.1f um2, core %.1f um2" \
  $cell_area $macro_area $tap_area $core_area]
record [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
record ""

# TIMING
# Ideal clock at the slow corner, with the derates and uncertainty of the functional constraints
record "TIMING"
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {check_setup -verbose}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -format end -digits 1}
tee -file $report -append {report_checks -path_delay max -fields {fanout cap slew} -digits 1}

# GLOBAL ROUTE ESTIMATE
# Run on this session's copy only, to see congestion before the clock tree
record "GLOBAL ROUTE ESTIMATE"
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
tee -file $report -append {global_route -allow_congestion -congestion_iterations 20 -verbose}

# PICTURE
# The power grid is hidden so that cells and macros show.
save_image -resolution 0.1 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/V5 false} \
  build/$design/place.png
