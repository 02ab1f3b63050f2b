# Setup endpoints of the top at SS below a slack, grouped by the units that launch and capture.
# CLASSES_DATABASE names the database, CLASSES_SPEF its extracted parasitics (placement estimate
# when empty), CLASSES_SLACK the slack in ps below which an endpoint is listed.
source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db $::env(CLASSES_DATABASE)
read_libraries SS
read_liberty $partition_views/${partition_master}_SS.lib
set ::clock_tree_built 1
read_constraints $design func
set_propagated_clock [all_clocks]
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
  read_spef $::env(CLASSES_SPEF)
} else {
  set_parasitics_estimate
  estimate_parasitics -placement
}
set limit $::env(CLASSES_SLACK)

# The unit of a pin: its instance's first level of hierarchy, or the port
proc unit_of {name} {
  if {[string first / $name] < 0} {
    return port
  }
  if {[regexp {^(u_[a-z_]+[0-9]*)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# The clock arrival at a register's clock pin, or nothing for a port or a partition pin
proc clock_arrival {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  set clock [get_pins -quiet [string range $name 0 [expr {$slash - 1}]]/CLK]
  if {$clock eq ""} {
    return ""
  }
  return [get_property $clock arrival_max_rise]
}

# ENDPOINTS
# Depth counts the cells along the path, and net delay the time spent on its nets. Each path is
# read out before any clock arrival is asked for, since that search frees the paths found.
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit]
set endpoints {}
foreach path $paths {
  set cells 0
  set net_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property [get_property $point pin] direction] eq "input"} {
      incr cells
      set net_delay [expr {$net_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  lappend endpoints [list [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells $net_delay]
}

set classes {}
foreach endpoint $endpoints {
  lassign $endpoint start end slack cells net_delay
  set launch [clock_arrival $start]
  set capture [clock_arrival $end]
  set offset --
  if {[string is double -strict $launch] && [string is double -strict $capture]} {
    set offset [format %.1f [expr {$capture - $launch}]]
  }
  dict lappend classes "[unit_of $start] -> [unit_of $end]" [list $slack $cells $net_delay $offset $end]
}

# REPORT
puts [format "%d setup endpoints below %.1f ps at SS" [llength $endpoints] $limit]
puts [format "%-34s %6s %8s %9s %6s %8s %8s  %s" class count worst TNS depth "net ps" "clock ps" "worst endpoint"]
foreach key [lsort [dict keys $classes]] {
  set items [lsort -real -index 0 [dict get $classes $key]]
  set tns 0.0
  set depth 0
  set net_delay 0.0
  foreach item $items {
    set tns [expr {$tns + min(0.0, [lindex $item 0])}]
    incr depth [lindex $item 1]
    set net_delay [expr {$net_delay + [lindex $item 2]}]
  }
  set count [llength $items]
  set worst [lindex $items 0]
  set offset [lindex $worst 3]
  puts [format "%-34s %6d %8.1f %9.1f %6.1f %8.1f %8s  %s" $key $count [lindex $worst 0] $tns \
    [expr {double($depth) / $count}] [expr {$net_delay / $count}] \
    $offset [lindex $worst 4]]
}
