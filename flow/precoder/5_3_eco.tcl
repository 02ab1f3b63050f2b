source flow/common/setup.tcl
source flow/precoder/settings.tcl
source flow/precoder/clock_leaves.tcl

read_db [stage_path $design 5_2_route]
read_top_corner_libraries {SS FF}
set ::clock_tree_built 1
read_top_flow_constraints $design
set_parasitics_estimate
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# PARASITICS
# Every net is estimated first and then takes its extracted parasitics, so that a net that the
# repair changes falls back to the placement estimate instead of no wire at all.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner build/$design/5_2_route.spef
}
set block [ord::get_db_block]

proc report_eco {title} {
  puts $title
  report_corner_timing {SS FF}
  report_check_types -max_slew -max_capacitance -violators
}
report_eco "Routed, extracted"

# PARTITION CLOCK TRIM
# The trunk's routed delay differs from the placement estimate that the tree stage balanced
# by: the north row's partition pins came 38 ps earlier than estimated in run 20, and 5.4 ps
# earlier than in run 19, which took flat skew from 95.0 to 101.3 ps against 100. Flat skew runs
# from the top's latest register to the partitions' earliest, which lies partition_early_latency
# after its clock pin (flat timing of run 20 at SS, 185.4 ps on every instance). A partition whose
# earliest register comes more than skew_aim before the top's latest gets its clock driver in a
# higher threshold, which shares the outline and pins, so no wire changes.
set skew_aim 94.0
set partition_early_latency 185.4
set driver_flavours {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R}

proc late_rise {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {$path eq "NULL" ? "" : [sta::time_sta_ui [$path arrival]]}]
}

sta::worst_slack -max
set top_latest 0.0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match {[SD]*} $cell]} {
    set arrival [late_rise $pin]
    if {$arrival ne ""} {
      set top_latest [expr {max($top_latest, $arrival)}]
    }
  }
}
puts [format "Latest top register at SS: %.1f ps" $top_latest]

set trimmed 0
foreach pair $partition_rows {
  foreach name $pair {
    set driver [$block findInst clkbuf_partition_$name]
    set pin [get_pins $name/clk]
    set arrival [late_rise $pin]
    set before $arrival
    set flavour [lsearch $driver_flavours [[$driver getMaster] getName]]
    while {$top_latest - ($arrival + $partition_early_latency) > $skew_aim
        && $flavour >= 0 && $flavour < [llength $driver_flavours] - 1} {
      incr flavour
      $driver swapMaster [[ord::get_db] findMaster [lindex $driver_flavours $flavour]]
      sta::worst_slack -max
      set arrival [late_rise $pin]
    }
    if {$arrival != $before} {
      incr trimmed
    }
    puts [format "%s clock pin %.1f ps (was %.1f), earliest register %.1f ps, %s" $name $arrival $before \
      [expr {$arrival + $partition_early_latency}] [[$driver getMaster] getName]]
  }
}
puts "Partition clocks trimmed: $trimmed"

# A master swapped in the database leaves the estimator's state inconsistent (EST-0104 in the
# repair below), so the parasitics are read again as at the start.
if {$trimmed} {
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner build/$design/5_2_route.spef
  }
}

# STATE BEFORE REPAIR
# Master, place and orientation of every cell, and the pins of every net
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc destroy_wires {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# LOCKUP LATCHES
# A latch on a clock gate's leaf moves to the nearest ungated leaf, as the clock tree stage
# places them from run 14 on. Its output feeds scan inputs alone.
set moved_latches 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {[under_clock_gate [$clock getNet]]} {
    set leaf [nearest_ungated_leaf $block $inst]
    $clock disconnect
    $clock connect $leaf
    incr moved_latches
  }
}
puts "Lockup latches moved off gated leaves: $moved_latches"

# FAR CLOCK SINKS
# The tree stage cuts a leaf net whose sinks spread wide, but passes over one that also drives
# one of the tree builder's dummy loads. Run 26 left u_station3/hold_set[2] 121 um from its leaf
# driver: 75.4 ps of slew at SS and 63.9 ps at TT on the extracted route, against sign-off's 60 ps
# at TT. A register whose clock pin reads more than clock_sink_slew at SS here moves, with the
# others of its net within clock_leaf_span of it, to a copy of that net's driver at their centre,
# fed from the driver's input. The copy takes over the long wire ahead of itself: in run 27 the
# four moved registers read 14 to 16 ps of slew at SS on the extracted result and came about
# 15 ps later than before, with +11.6 ps of hold at worst. On run 26's slowest leaves the slew
# at TT was 0.80 to 0.88 of that at SS, so 65 ps at SS keeps every register under 58 ps at TT.
# The next slowest leaf (u_station1/beat_data, 64.4 ps at SS and 56.8 ps at TT) stays as it is.
set clock_sink_slew 65.0
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
sta::worst_slack -max
set far_sinks {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $clock_sink_slew} {
    set iterm [$inst findITerm CLK]
    lassign [$iterm getAvgXY] found x y
    dict lappend far_sinks [$iterm getNet] [list $iterm $x $y $slew [late_rise $pin]]
  }
}
set copies 0
dict for {net sinks} $far_sinks {
  set driver [net_driver $net]
  set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$driver_inst eq "" || ![string match BUF* [[$driver_inst getMaster] getName]]} {
    error "far clock sinks on [$net getName], which no buffer drives"
  }
  set feed [[$driver_inst findITerm A] getNet]
  set span [expr {round($clock_leaf_span * $dbu)}]
  set clusters {}
  set cluster {}
  foreach sink [lsort -integer -index 2 $sinks] {
    if {[llength $cluster] && ([lindex $sink 2] - [lindex $cluster 0 2] > $span
        || abs([lindex $sink 1] - [lindex $cluster 0 1]) > $span)} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $sink
  }
  lappend clusters $cluster
  foreach cluster $clusters {
    set x 0
    set y 0
    foreach sink $cluster {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set name clkbuf_far_$copies
    set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
    $copy setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $feed
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$copy findITerm Y] connect $output
    foreach sink $cluster {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $output
    }
    incr copies
    lassign [$driver getAvgXY] found driver_x driver_y
    puts [format "%s (%s) beside %s, %.1f um from %s, for %d registers at up to %.1f ps, arrival %.1f ps" \
      $name [[$driver_inst getMaster] getName] [[[lindex $cluster 0 0] getInst] getName] \
      [expr {(abs($x / [llength $cluster] - $driver_x) + abs($y / [llength $cluster] - $driver_y)) / double($dbu)}] \
      [$driver_inst getName] [llength $cluster] [tcl::mathfunc::max {*}[lmap sink $cluster {lindex $sink 3}]] \
      [tcl::mathfunc::max {*}[lmap sink $cluster {lindex $sink 4}]]]
  }
}
sta::worst_slack -max
foreach sinks [dict values $far_sinks] {
  foreach sink $sinks {
    set pin [get_pins [[[lindex $sink 0] getInst] getName]/CLK]
    puts [format "  %s: %.1f ps of slew at SS, arrival %.1f ps (was %.1f ps), on the placement estimate" \
      [[[lindex $sink 0] getInst] getName] \
      [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] \
      [late_rise $pin] [lindex $sink 4]]
  }
}
puts "Far clock sinks: [llength [concat {*}[dict values $far_sinks]]] registers over $clock_sink_slew ps at SS, $copies leaf drivers copied"

# New cells leave the estimator's state inconsistent, as the trim's swap does, so the parasitics
# are read again. The moved registers' clock pins then drop out of their old nets' extracted
# networks (STA-1651), and the copies' inputs read no wire ahead of them until the route: the
# repair saw the moved registers about 31 ps early in run 27, where the route put them 15 ps
# late, so its hold repair reads the paths into them as easier and those from them as harder
# than they are. Sign-off judges the routed result.
if {$copies} {
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner build/$design/5_2_route.spef
  }
}

# SCAN INPUT ROUTES
# The shift mode allows each partition's scan inputs 740 ps outside the partition, counted from
# its mean register clock arrival (202.1 ps at SS inside the partition). The flow's constraints
# make the setup checks at the partitions' scan inputs false, so no repair would shorten a long
# route to one. Each chain now enters its partition over a route repeated at the stitch stage; a
# route over the budget less a margin still gets a path delay limit at its partition pin that
# takes the excess off.
set scan_in_budget 740
# The margin covers what this measure, at the partition pin against the clock pin's arrival plus
# the partition's own mean, reads short of flat timing's, at the first cell inside against the
# registers' flat mean: about 66 ps on u_beam0/scan_in[0] (run 17).
set scan_in_margin 85
set partition_mean_arrival 202.1
proc worst_arrival {pin min_max {edges {rise fall}}} {
  set worst ""
  foreach edge $edges {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $min_max]
    if {$path ne "NULL"} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$worst eq "" || ($min_max eq "max" ? $arrival > $worst : $arrival < $worst)} {
        set worst $arrival
      }
    }
  }
  return $worst
}

sta::worst_slack -max
set scan_limits {}
set scan_pins [get_pins u_beam*/scan_in*]
foreach pin $scan_pins {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  set arrival [worst_arrival $pin max]
  # The clock pin's rising edge alone: its falling edge arrives half a period later, and taking
  # the later of the two read every route about 440 ps shorter than it is (run 17).
  set clock [worst_arrival [get_pins $instance/clk] max rise]
  if {$arrival eq "" || $clock eq ""} {
    error "no arrival at $name or its partition's clock pin"
  }
  set outside [expr {$arrival - $clock - $partition_mean_arrival}]
  set excess [expr {$outside - ($scan_in_budget - $scan_in_margin)}]
  puts [format "%-24s outside %6.1f ps, excess %6.1f ps" $name $outside $excess]
  if {$excess > 0} {
    dict set scan_limits $name [expr {$arrival - $excess}]
  }
}

# The false path of the functional constraints is taken off the limited pins alone.
if {[dict size $scan_limits]} {
  unset_path_exceptions -setup -to $scan_pins
  set free_pins [lmap pin $scan_pins {
    expr {[dict exists $scan_limits [get_full_name $pin]] ? [continue] : $pin}
  }]
  set_false_path -setup -to $free_pins
  dict for {name limit} $scan_limits {
    set_max_delay $limit -to [get_pins $name]
  }

  # The limit replaces the period of the partition view's setup check at the pin, so the
  # required time also holds the capture clock, uncertainty and setup. One correction by the
  # slack that the first limit gives sets the required time to the arrival less the excess.
  dict for {name limit} $scan_limits {
    set pin [get_pins $name]
    set path [lindex [find_timing_paths -to $pin -path_delay max -scenes SS] 0]
    set arrival [worst_arrival $pin max]
    set excess [expr {$arrival - $limit}]
    set corrected [expr {$limit - [get_property $path slack] - $excess}]
    set_max_delay $corrected -to $pin
    set path [lindex [find_timing_paths -to $pin -path_delay max -scenes SS] 0]
    puts [format "%-24s limit %7.1f ps, slack %6.1f ps" $name $corrected [get_property $path slack]]
  }
}
puts "Scan input routes limited: [dict size $scan_limits]"

# REPAIR
# Unchanged nets keep their extracted parasitics, and a changed net takes the placement estimate.
set setup_margin 5
set slew_margin 5
set setup_iterations 2000
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $setup_iterations
repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $setup_margin
report_eco "After repair"

# LEGALISATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# CHANGED NETS
# A net whose pins changed, or one of whose cells was resized or moved, loses its wires and is
# routed again.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} {
      break
    }
    set inst [$iterm getInst]
    set changed [expr {![dict exists $cells_before [$inst getName]]
      || [dict get $cells_before [$inst getName]] ne [cell_state $inst]}]
  }
  if {$changed} {
    incr touched
    destroy_wires $net
  }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "ECO: $added cells added, $resized resized, $removed removed, $touched nets routed again"
global_route -end_incremental -congestion_report_file build/$design/reports/congestion_eco.rpt

# DETAILED ROUTE
# The router can stop with DRT-1231 (a pin without an access point) on a net that the ECO did
# not touch, beside a new or moved cell. That net loses its wires too and the route is run again.
proc nets_named_in {block message} {
  set nets {}
  foreach word [regexp -all -inline {[^\s(),]+} $message] {
    set iterm [$block findITerm $word]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\[ [ \\] ]} $word]]
    }
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
      continue
    }
    set net [$block findNet $word]
    if {$net ne "NULL"} {
      lappend nets $net
      continue
    }
    set inst [$block findInst $word]
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return [lsort -unique $nets]
}

set route_attempts 3
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc build/$design/reports/eco_drc.rpt \
      -output_maze build/$design/reports/eco_maze.log \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  puts "ECO route attempt $attempt stopped: $message"

  # The Tcl error gives the message's id alone, and the router's log line names the pin
  set named [join [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $output]]
  set nets [nets_named_in $block $named]
  if {$attempt >= $route_attempts || ![string match *1231* $message] || [llength $nets] == 0} {
    error "the ECO's detailed route stopped: $message"
  }
  foreach net $nets {
    puts "wires destroyed on [$net getName]"
    destroy_wires $net
  }
}

# The database is written first, so that a failed route can be looked at.
write_db [stage_path $design 5_3_eco]
write_sdc build/$design/5_3_eco.sdc

set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "the ECO's detailed route left $markers violations"
}
