source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 4_1_cts]
set corners {SS FF}
read_top_corner_libraries $corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# As in the repair after the tree
set ::clock_tree_built 1
read_top_flow_constraints $design
set_false_path -from [get_ports scan_en]
set_parasitics_estimate
set_clock_wire_estimate
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CHAINS
# The scan element that a net feeds, through port buffers, repeaters and repair buffers:
# {flop inst}, {latch inst} or {port name}. Only the chain's own scan output counts as a port,
# because a flop can also drive an output port through functional buffers.
proc scan_successor {net chain} {
  if {$net eq "NULL"} {
    error "chain $chain stops at an unconnected output"
  }
  set first [$net getName]
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend found [list latch $inst]
      } elseif {$pin eq "A" && [string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "chain $chain: [llength $found] scan elements follow net $first"
  }
  return [lindex $found 0]
}

# Elements of chain k from the end of the fourth chain of u_beam(k) to scan_out[k]
proc chain_elements {chain} {
  global block
  set net [[[$block findInst u_beam$chain] findITerm "scan_out\[3\]"] getNet]
  set elements {}
  set limit [llength [$block getInsts]]
  while {[llength $elements] <= $limit} {
    set element [scan_successor $net $chain]
    lappend elements $element
    lassign $element kind item
    switch $kind {
      port {
        return $elements
      }
      latch {
        set net [[$item findITerm Q] getNet]
      }
      flop {
        set net [[$item findITerm QN] getNet]
      }
    }
  }
  error "chain $chain does not reach scan_out\[$chain\]"
}

# Runs of flops between the chain's start, its latches and its scan output
proc chain_segments {elements} {
  set segments {}
  set run {}
  foreach element $elements {
    lassign $element kind item
    if {$kind eq "flop"} {
      lappend run $item
    } elseif {[llength $run]} {
      lappend segments $run
      set run {}
    }
  }
  return $segments
}

# Latches and the scan output in chain order
proc chain_frame {elements} {
  set frame {}
  foreach element $elements {
    lassign $element kind item
    if {$kind eq "latch"} {
      lappend frame [$item getName]
    } elseif {$kind eq "port"} {
      lappend frame $item
    }
  }
  return $frame
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Manhattan length from flop to flop, in microns. The steps from a latch or repeater to a
# segment's first flop and from its last flop on stay as they are.
proc segment_wire {flops} {
  set length 0.0
  lassign [centre [lindex $flops 0]] x y
  foreach inst [lrange $flops 1 end] {
    lassign [centre $inst] next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $length
}

# The first flop of each segment keeps its scan input net, which a latch or the last repeater
# after one drives.
set traced_before [scan_trace $block]
set elements_before {}
set segments {}
set segment_inputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set elements [chain_elements $chain]
  dict set elements_before $chain $elements
  foreach run [chain_segments $elements] {
    lappend segments [list $chain $run]
    dict set segment_inputs [lindex $run 0] [[[lindex $run 0] findITerm SI] getNet]
  }
}
puts "Chains traced as $traced_before flops, in [llength $segments] segments"

# CLOCK ARRIVALS
# Early and late rise arrival of a pin at each corner, in ps. The pin properties give only the
# extremes over both corners, so the paths at the pin's vertex are read, each tagged with its
# corner.
proc corner_arrivals {pin} {
  global corners
  set arrivals {}
  foreach vertex [$pin vertices] {
    foreach {min_max side} {min early max late} {
      set iterator [$vertex path_iterator rise $min_max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        set corner [lindex [$path tag] 1]
        set value [sta::time_sta_ui [$path arrival]]
        if {[dict exists $arrivals $corner $side]} {
          set other [dict get $arrivals $corner $side]
          set value [expr {$side eq "early" ? min($value, $other) : max($value, $other)}]
        }
        dict set arrivals $corner $side $value
      }
      $iterator finish
    }
  }
  foreach corner $corners {
    foreach side {early late} {
      if {![dict exists $arrivals $corner $side]} {
        error "no $side arrival at [get_full_name $pin] for $corner"
      }
    }
  }
  return $arrivals
}

proc iterm_pin {iterm} {
  set pins [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pins] != 1} {
    error "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lindex $pins 0]
}

# Each clock net's parent net and the arrivals at its driver, up to the clock port
set clock_parent {}
set clock_driver {}
proc add_clock_net {net} {
  global clock_parent clock_driver
  while {![dict exists $clock_parent $net]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      dict set clock_parent $net ""
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock net [$net getName] is driven by [$inst getName], which has no clock input"
    }
    dict set clock_driver $net [corner_arrivals [iterm_pin $driver]]
    dict set clock_parent $net [$input getNet]
    set net [$input getNet]
  }
}

proc clock_ancestors {net} {
  global clock_parent clock_lineage
  if {![info exists clock_lineage($net)]} {
    set lineage {}
    for {set node $net} {$node ne ""} {set node [dict get $clock_parent $node]} {
      lappend lineage $node
    }
    set clock_lineage($net) $lineage
  }
  return $clock_lineage($net)
}

# Pessimism that the timer removes between two clock nets: late less early arrival at the
# driver of their last common net, none at the clock port
proc common_credit {net_a net_b corner} {
  global clock_driver
  set lineage_b [clock_ancestors $net_b]
  foreach node [clock_ancestors $net_a] {
    if {$node in $lineage_b} {
      if {![dict exists $clock_driver $node]} {
        return 0.0
      }
      return [expr {[dict get $clock_driver $node $corner late] - [dict get $clock_driver $node $corner early]}]
    }
  }
  error "clock nets [$net_a getName] and [$net_b getName] share no clock"
}

sta::find_timing
set flop_arrivals {}
set flop_by_name {}
set scan_inputs {}
foreach segment $segments {
  foreach inst [lindex $segment 1] {
    set clock [[$inst findITerm CLK] getNet]
    add_clock_net $clock
    dict set flop_arrivals $inst [corner_arrivals [iterm_pin [$inst findITerm CLK]]]
    set pin [iterm_pin [$inst findITerm SI]]
    lappend scan_inputs $pin
    dict set flop_by_name [file dirname [get_full_name $pin]] $inst
  }
}
puts "Clock arrivals read at [dict size $flop_arrivals] flops and [dict size $clock_driver] clock nets"

# SCAN INPUT HOLD
# Slack and launching flop of every chain flop's scan input at a corner
proc scan_hold {corner} {
  global scan_inputs flop_by_name
  set ends [find_timing_paths -scene $corner -path_delay min -to $scan_inputs \
    -group_path_count [llength $scan_inputs] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set result {}
  foreach end $ends {
    set inst [dict get $flop_by_name [file dirname [get_full_name [$end pin]]]]
    set start [file dirname [get_full_name [[[$end path] start_path] pin]]]
    set launch [expr {[dict exists $flop_by_name $start] ? [dict get $flop_by_name $start] : ""}]
    dict set result $inst [list [sta::time_sta_ui [$end slack]] $launch]
  }
  if {[dict size $result] != [llength $scan_inputs]} {
    error "hold found at [dict size $result] of [llength $scan_inputs] scan inputs for $corner"
  }
  return $result
}

proc report_scan_hold {when holds} {
  global corners order_margin
  foreach corner $corners {
    set failing 0
    set close 0
    set worst ""
    dict for {inst hold} [dict get $holds $corner] {
      set slack [lindex $hold 0]
      if {$slack < 0} {
        incr failing
      }
      if {$slack < $order_margin} {
        incr close
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts [format "Scan input hold %s at %s: %d below 0 ps, %d below %.0f ps, worst %.1f ps" \
      $when $corner $failing $close $order_margin $worst]
  }
}

# Hold from a flop to the next on the chain is estimated as the launch's early arrival plus an
# allowance, less the capture's late arrival, plus the common pessimism. The allowance stands for
# clock to output, wire, hold time and uncertainty. It is measured on the chains as stitched, and
# a low percentile is kept so that the estimate errs on the safe side.
set order_margin 8.0
set allowance_percentile 0.05
set holds {}
foreach corner $corners {
  dict set holds $corner [scan_hold $corner]
}
report_scan_hold before $holds

foreach corner $corners {
  set samples {}
  foreach segment $segments {
    set run [lindex $segment 1]
    foreach launch [lrange $run 0 end-1] capture [lrange $run 1 end] {
      lassign [dict get $holds $corner $capture] slack start
      if {$start ne $launch} {
        error "scan input of [$capture getName] is not timed from [$launch getName], its chain neighbour"
      }
      set credit [common_credit [[$launch findITerm CLK] getNet] [[$capture findITerm CLK] getNet] $corner]
      lappend samples [expr {$slack - [dict get $flop_arrivals $launch $corner early] \
        + [dict get $flop_arrivals $capture $corner late] - $credit}]
    }
  }
  set samples [lsort -real $samples]
  set allowance($corner) [lindex $samples [expr {int($allowance_percentile * [llength $samples])}]]
  puts [format "Allowance at %s: %.1f ps (median %.1f ps over %d steps)" $corner $allowance($corner) \
    [lindex $samples [expr {[llength $samples] / 2}]] [llength $samples]]
}

# ORDER
# The flops of a segment are grouped by clock leaf, and the segment's first and last flops keep
# their places, so that the latch or repeaters before the segment and the latch or port buffer
# after it see the same flops. The groups start in depth-first order of the clock tree, where
# neighbours share the most clock path. The order is then improved by moving runs of up to
# three groups. A step costs its distance, and one whose estimated hold at the worst corner falls
# below order_margin costs order_penalty more, plus order_shortfall for each ps missing: a hold
# buffer costs more than a few hundred microns of wire.
set order_penalty 1000.0
set order_shortfall 20.0
set order_block 3

proc group_step {from to} {
  global corners allowance group_early group_late group_net group_xy order_margin order_penalty order_shortfall
  set slack ""
  foreach corner $corners {
    set estimate [expr {$group_early($from,$corner) + $allowance($corner) - $group_late($to,$corner) \
      + [common_credit $group_net($from) $group_net($to) $corner]}]
    if {$slack eq "" || $estimate < $slack} {
      set slack $estimate
    }
  }
  set distance ""
  foreach {x y} $group_xy($from) {
    foreach {to_x to_y} $group_xy($to) {
      set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
      if {$distance eq "" || $length < $distance} {
        set distance $length
      }
    }
  }
  if {$slack >= $order_margin} {
    return $distance
  }
  return [expr {$distance + $order_penalty + $order_shortfall * ($order_margin - $slack)}]
}

proc step_cost {from to} {
  global step_cache
  if {![info exists step_cache($from,$to)]} {
    set step_cache($from,$to) [group_step $from $to]
  }
  return $step_cache($from,$to)
}

# Leaves below each clock net in depth-first order, later subtrees first at the fast corner
proc depth_first {node children leaf_of} {
  global group_late
  set ranked {}
  if {[dict exists $leaf_of $node]} {
    set group [dict get $leaf_of $node]
    lappend ranked [list [list $group] $group_late($group,FF)]
  }
  set below [expr {[dict exists $children $node] ? [dict get $children $node] : {}}]
  foreach child $below {
    set leaves [depth_first $child $children $leaf_of]
    set total 0.0
    foreach group $leaves {
      set total [expr {$total + $group_late($group,FF)}]
    }
    lappend ranked [list $leaves [expr {$total / [llength $leaves]}]]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    lappend order {*}[lindex $entry 0]
  }
  return $order
}

# Moves a run of groups to the cheapest gap while any move gains. The ends stay.
proc improve_order {order} {
  global order_block
  set improved 1
  while {$improved} {
    set improved 0
    for {set size 1} {$size <= $order_block} {incr size} {
      for {set index 1} {$index + $size < [llength $order]} {incr index} {
        set run [lrange $order $index [expr {$index + $size - 1}]]
        set before [lindex $order [expr {$index - 1}]]
        set after [lindex $order [expr {$index + $size}]]
        set saved [expr {[step_cost $before [lindex $run 0]] + [step_cost [lindex $run end] $after] \
          - [step_cost $before $after]}]
        set rest [lreplace $order $index [expr {$index + $size - 1}]]
        set best_gain -1e-6
        set best ""
        for {set gap 1} {$gap < [llength $rest]} {incr gap} {
          set previous [lindex $rest [expr {$gap - 1}]]
          set next [lindex $rest $gap]
          set gain [expr {[step_cost $previous [lindex $run 0]] + [step_cost [lindex $run end] $next] \
            - [step_cost $previous $next] - $saved}]
          if {$gain < $best_gain} {
            set best_gain $gain
            set best $gap
          }
        }
        if {$best ne "" && $best != $index} {
          set order [linsert $rest $best {*}$run]
          set improved 1
        }
      }
    }
  }
  return $order
}

# Nearest neighbour walk through flops from a point
proc nearest_walk {flops x y} {
  set walk {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $flops {
      lassign [centre $inst] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend walk $inst
    lassign [centre $inst] x y
  }
  return $walk
}

proc order_segment {flops} {
  global corners flop_arrivals clock_parent group_early group_late group_net group_xy step_cache
  array unset group_early
  array unset group_late
  array unset group_net
  array unset group_xy
  array unset step_cache
  set first [lindex $flops 0]
  set last [lindex $flops end]

  # Groups by clock leaf
  set group_of {}
  set members {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $group_of $net]} {
      set group [dict size $group_of]
      dict set group_of $net $group
      set group_net($group) $net
      set group_xy($group) {}
      foreach corner $corners {
        set group_early($group,$corner) ""
        set group_late($group,$corner) ""
      }
    }
    set group [dict get $group_of $net]
    dict lappend members $group $inst
    lappend group_xy($group) {*}[centre $inst]
    foreach corner $corners {
      set early [dict get $flop_arrivals $inst $corner early]
      set late [dict get $flop_arrivals $inst $corner late]
      if {$group_early($group,$corner) eq "" || $early < $group_early($group,$corner)} {
        set group_early($group,$corner) $early
      }
      if {$group_late($group,$corner) eq "" || $late > $group_late($group,$corner)} {
        set group_late($group,$corner) $late
      }
    }
  }

  # Clock tree over the segment's leaves
  set children {}
  set root ""
  dict for {net group} $group_of {
    set node $net
    while {[set parent [dict get $clock_parent $node]] ne ""} {
      if {[dict exists $children $parent] && $node in [dict get $children $parent]} {
        break
      }
      dict lappend children $parent $node
      set node $parent
    }
    if {$parent eq ""} {
      set root $node
    }
  }
  set leaf_of {}
  dict for {net group} $group_of {
    dict set leaf_of $net $group
  }
  set tree_order [depth_first $root $children $leaf_of]

  set first_group [dict get $group_of [[$first findITerm CLK] getNet]]
  set last_group [dict get $group_of [[$last findITerm CLK] getNet]]
  set order [list $first_group]
  foreach group $tree_order {
    if {$group != $first_group && $group != $last_group} {
      lappend order $group
    }
  }
  lappend order $last_group
  set order [improve_order $order]

  # Flops group by group; the last group's place holds only the last flop when it is the first
  # group too.
  set sequence [list $first]
  set position 0
  foreach group $order {
    set pending {}
    if {!($position == [llength $order] - 1 && $group == $first_group)} {
      foreach inst [dict get $members $group] {
        if {$inst ne $first && $inst ne $last} {
          lappend pending $inst
        }
      }
    }
    lappend sequence {*}[nearest_walk $pending {*}[centre [lindex $sequence end]]]
    incr position
  }
  lappend sequence $last
  if {[lsort $sequence] ne [lsort $flops]} {
    error "segment of [llength $flops] flops from [$first getName] reordered to [llength $sequence]"
  }
  return [list $sequence [dict size $group_of]]
}

# Estimated hold steps below order_margin in a flop order, and its wire
proc order_estimate {flops} {
  global corners flop_arrivals allowance order_margin
  set close 0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    foreach corner $corners {
      set slack [expr {[dict get $flop_arrivals $launch $corner early] + $allowance($corner) \
        - [dict get $flop_arrivals $capture $corner late] \
        + [common_credit [[$launch findITerm CLK] getNet] [[$capture findITerm CLK] getNet] $corner]}]
      if {$slack < $order_margin} {
        incr close
        break
      }
    }
  }
  return [list $close [segment_wire $flops]]
}

# RESTITCH
# Each flop's scan input moves onto the output of its new predecessor. A repair buffer that
# drove the old scan input keeps its functional loads; one left with no load is removed.
set orders {}
set moved 0
set wire_before 0.0
set wire_after 0.0
set estimate_before 0
set estimate_after 0
set emptied {}
foreach segment $segments {
  lassign $segment chain flops
  if {[llength $flops] < 3} {
    lappend orders $flops
    continue
  }
  lassign [order_segment $flops] sequence leaves
  lassign [order_estimate $flops] close_before length_before
  lassign [order_estimate $sequence] close_after length_after
  puts [format "Chain %d, %d flops on %d leaves from %s: %d to %d steps estimated below %.0f ps, %.0f to %.0f um" \
    $chain [llength $flops] $leaves [[lindex $flops 0] getName] $close_before $close_after $order_margin \
    $length_before $length_after]
  set estimate_before [expr {$estimate_before + $close_before}]
  set estimate_after [expr {$estimate_after + $close_after}]
  set wire_before [expr {$wire_before + $length_before}]
  set wire_after [expr {$wire_after + $length_after}]

  foreach launch [lrange $sequence 0 end-1] capture [lrange $sequence 1 end] {
    set input [$capture findITerm SI]
    set net [[$launch findITerm QN] getNet]
    set old [$input getNet]
    if {$old eq $net} {
      continue
    }
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend emptied [$iterm getInst]
      }
    }
    $input disconnect
    $input connect $net
    incr moved
  }
  lappend orders $sequence
}

set removed 0
foreach buffer [lsort -unique $emptied] {
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "Scan inputs moved: $moved; buffers left without a load and removed: $removed"
puts [format "Scan wire between flops: %.0f um before, %.0f um after" $wire_before $wire_after]
puts "Steps estimated below $order_margin ps: $estimate_before before, $estimate_after after"

# CHECK
# Every chain keeps its flops, segment by segment, its latches and repeaters, its ends and its
# length.
set traced_after [scan_trace $block]
if {$traced_after ne $traced_before} {
  error "chains traced as $traced_after after the reorder, $traced_before before"
}
set index 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set before [dict get $elements_before $chain]
  set after [chain_elements $chain]
  if {[chain_frame $after] ne [chain_frame $before]} {
    error "chain $chain passes [chain_frame $after] after the reorder, [chain_frame $before] before"
  }
  foreach run [chain_segments $after] {
    set expected [lindex $orders $index]
    set original [lindex $segments $index 1]
    if {$run ne $expected || [lindex $run 0] ne [lindex $original 0] || [lindex $run end] ne [lindex $original end]
        || [lsort $run] ne [lsort $original]} {
      error "chain $chain, segment $index: the traced flops differ from the new order"
    }
    incr index
  }
}
if {$index != [llength $segments]} {
  error "[llength $segments] segments before the reorder, $index after"
}
dict for {inst net} $segment_inputs {
  if {[[$inst findITerm SI] getNet] ne $net} {
    error "[$inst getName] opens a segment but no longer takes its scan input from [$net getName]"
  }
}
puts "Chains traced as $traced_after flops after the reorder"

estimate_parasitics -placement
set holds {}
foreach corner $corners {
  dict set holds $corner [scan_hold $corner]
}
report_scan_hold after $holds

# REPORT
if {$moved} {
  set latches 0
  set repeaters 0
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      incr latches
    } elseif {[string match scan_repeater_* [$inst getName]]} {
      incr repeaters
    }
  }
  set report [open build/$design/reports/scan_chains.txt w]
  set chain 0
  foreach length $traced_after {
    puts $report "scan_in\[$chain\] to scan_out\[$chain\]: u_beam$chain, then $length flops"
    incr chain
  }
  puts $report "lockup latches: $latches, with $repeaters repeaters on their routes"
  close $report
}

write_db [stage_path $design 4_1_scan_order]
