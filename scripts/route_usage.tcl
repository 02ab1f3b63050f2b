# GLOBAL-ROUTE USAGE BY REGION
# Repeats the route stage's global route on USAGE_DATABASE (its input, 5_1_hold) and gives, for
# each routing layer and each region of the floorplan, the global route's usage against capacity
# over its gcells: the mean, the 90th percentile and the count of gcells at 80% and at 100% or
# more, and the placement density and pin count of the top's cells in the same regions. Run under
# 'openroad -gui' (QT_QPA_PLATFORM=offscreen): the heatmaps that it reads are filled only there.
# Gcells over partitions and macros read as full, since the top may not route there. The timing
# on that global route is reported first, as the route stage reports it.
source flow/common/setup.tcl
source flow/precoder/settings.tcl
source scripts/floorplan_regions.tcl
set out $::env(USAGE_OUT)
file mkdir $out
read_db $::env(USAGE_DATABASE)
puts "Tree root rules taken off [clear_tree_root_rules] nets"
set block [ord::get_db_block]
set regions [load_floorplan_regions $block]

read_top_corner_libraries {SS FF}
set ::clock_tree_built 1
read_top_flow_constraints $design
set_false_path -from [get_ports scan_en]
set_parasitics_estimate
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 30 -resistance_aware
estimate_parasitics -global_routing
puts "Global route"
report_corner_timing {SS FF}

proc summarize {file label} {
  set channel [open $file r]
  gets $channel header
  if {![string match "x0,y0,x1,y1,value*" $header]} {
    error "route usage: unexpected heatmap header in $file: $header"
  }
  array set values {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 5} {
      error "route usage: unparsed line in $file: $line"
    }
    lassign $fields x0 y0 x1 y1 value
    lappend values([region_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]) $value
  }
  close $channel
  foreach region [lsort [array names values]] {
    set sorted [lsort -real $values($region)]
    set count [llength $sorted]
    set sum 0.0
    set over80 0
    set over100 0
    foreach value $sorted {
      set sum [expr {$sum + $value}]
      if {$value >= 80} { incr over80 }
      if {$value >= 100} { incr over100 }
    }
    puts [format "%-5s %-30s %7d %6.1f %6.1f %7d %7d" $label $region $count [expr {$sum / $count}] \
      [lindex $sorted [expr {int(0.9 * $count)}]] $over80 $over100]
  }
}

puts [format "%-5s %-30s %7s %6s %6s %7s %7s" layer region gcells mean p90 ">=80%" ">=100%"]
foreach layer [list M2 M3 M4 M5 M6 M7] {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $out/usage_$layer.csv
  summarize $out/usage_$layer.csv $layer
}
puts [format "%-5s %-30s %7s %6s %6s %7s %7s" map region bins mean p90 ">=80%" ">=100%"]
gui::set_heatmap Placement rebuild
gui::dump_heatmap Placement $out/placement.csv
summarize $out/placement.csv place
gui::set_heatmap Pin rebuild
gui::dump_heatmap Pin $out/pins.csv
summarize $out/pins.csv pins
exit
