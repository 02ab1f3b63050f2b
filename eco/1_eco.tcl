source flow/common/setup.tcl
source flow/precoder/settings.tcl
source flow/precoder/clock_leaves.tcl

set eco_build $::env(ECO_BUILD)
set logic_netlist $eco_build/logic.v

read_db [stage_path $design 5_4_vt]
read_top_corner_libraries {SS FF}
set ::clock_tree_built 1
read_top_flow_constraints $design
set_false_path -from [get_ports scan_en]
set_parasitics_estimate
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# PARASITICS
# The threshold swap after the release's ECO changed no wire, so that ECO's extraction holds.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner build/$design/5_3_eco.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_eco {title} {
  puts $title
  report_corner_timing {SS FF}
  report_check_types -max_slew -max_capacitance -violators
}
report_eco "Released, extracted"

# STATE BEFORE THE ECO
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

# TAPPED NETS
# Registers of the released netlist by name. The register port's state machine was recoded
# one-hot by synthesis: state[0] is IDLE, state[3] EXECUTE (set from IDLE by a request), state[2]
# WINDOW (left on window_rvalid) and state[4] PILOT (left on pilot_done), as the released
# next-state logic shows.
proc register_output {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in the released top"
  }
  return [[$inst findITerm QN] getNet]
}

proc register_input {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in the released top"
  }
  return [$inst findITerm D]
}

# The raw reset pin past its input buffers, where the port's reset logic reads it
proc buffered_port {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

set port_nets [dict create \
  pin_reset_qn [register_output {pin_rst_n$_DFF_P_}] \
  rst_n [buffered_port rst_n] \
  stream_error_qn [register_output {u_input/stream_error$_SDFF_PN0_}] \
  idle_qn [register_output {u_registers/state\[0\]$_DFF_P_}] \
  execute_qn [register_output {u_registers/state\[3\]$_DFF_P_}] \
  window_qn [register_output {u_registers/state\[2\]$_DFF_P_}] \
  pilot_qn [register_output {u_registers/state\[4\]$_DFF_P_}] \
  pilot_done [$block findNet pilot_done] \
  write_qn [register_output {u_registers/window_write$_DFF_P_}] \
  is_channel_qn [register_output {u_registers/is_channel$_SDFFE_PN0P_}] \
  busy_qn [register_output {u_registers/busy$_SDFFE_PN0P_}]]
if {[dict get $port_nets pilot_done] eq "NULL"} {
  error "no net pilot_done in the released top"
}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set port_nets "address_qn\[$bit\]" [register_output "u_registers/address\\\[$bit\\\]\$_DFF_P_"]
}

# Each reg_rdata[15:0] register's D pin moves to the ECO's output, whose logic reads the old net
set rdata_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  set pin [register_input "u_registers/reg_rdata\\\[$bit\\\]\$_SDFFE_PP0P_"]
  dict set rdata_pins $bit $pin
  dict set port_nets "rdata_next\[$bit\]" [$pin getNet]
}

# LOGIC
# The netlist that eco/logic_synth.tcl maps from eco/stream_errors_logic.sv: its ports become
# the tapped nets, its wires new nets, and its cells new instances in the register port.
set channel [open $logic_netlist]
set text [read $channel]
close $channel

# Registers keep the names that synthesis gives them, bracketed as in the released netlist.
# Other cells and nets take a plain name with the ECO's prefix.
proc plain_name {name} {
  return "u_registers/eco_stream_errors_[string trim [string map {\[ _ \] _ . _} $name] _]"
}

proc eco_name {name} {
  set name [string trimleft [string trim $name] \\]
  if {[string match *DFF* $name]} {
    return "u_registers/[string map {\[ \\\[ \] \\\]} $name]"
  }
  return [plain_name $name]
}

set new_nets {}
proc eco_net {name} {
  global block port_nets new_nets
  set name [string trimleft [string trim $name] \\]
  if {[dict exists $port_nets $name]} {
    return [dict get $port_nets $name]
  }
  if {$name eq "clk"} {
    return clk
  }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block [plain_name $name]]
    if {$net eq "NULL"} {
      error "net [plain_name $name] exists already"
    }
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

# Every register of the block is a scan flop, so the mapped flip-flops become SDFHx1, which has
# the same D, CLK and QN pins.
set new_cells {}
set flops {}
foreach {all master name body} [regexp -all -inline {\n\s+(\w+_ASAP7_75t_\w+)\s+(\S+)\s+\(([^;]*)\);} $text] {
  if {[string match DFFHQNx1_* $master]} {
    set master SDFHx1_ASAP7_75t_L
  }
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master [eco_name $name]]
  if {$inst eq "NULL"} {
    error "instance [eco_name $name] exists already"
  }
  lappend new_cells $inst
  foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net [eco_net $net]
    if {$net eq "clk"} {
      lappend flops $inst
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $net
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  set pin [dict get $rdata_pins $bit]
  $pin disconnect
  $pin connect [eco_net "rdata_next_eco\[$bit\]"]
}
puts "ECO logic: [llength $new_cells] cells, [llength $flops] registers, [dict size $new_nets] new nets"

# PLACEMENT
# Each new cell starts at the mean place of the pins it connects to, with the tapped registers
# fixed and the new cells moved ten times. The legaliser then takes them to free sites.
set tapped {}
set fixed {}
foreach net [dict values $port_nets] {
  foreach iterm [$net getITerms] {
    lappend tapped [$iterm getInst]
  }
}
set x_sum 0
set y_sum 0
foreach inst $tapped {
  lassign [$inst getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set start_x [expr {$x_sum / [llength $tapped]}]
set start_y [expr {$y_sum / [llength $tapped]}]
foreach inst $new_cells {
  $inst setLocation $start_x $start_y
  $inst setPlacementStatus PLACED
}

# The gate that drives a reg_rdata register's D pin stands beside that register, since the
# released read data reaches it late.
for {set bit 0} {$bit < 16} {incr bit} {
  set pin [dict get $rdata_pins $bit]
  set driver [[[$pin getNet] getFirstOutput] getInst]
  $driver setLocation {*}[[$pin getInst] getLocation]
  lappend fixed $driver
}

for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_cells {
    if {$inst in $fixed} {
      continue
    }
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] x y
          incr x_sum $x
          incr y_sum $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    }
  }
}

# Released cells are locked in place, a threshold swap included, so that only new cells move.
# A new cell keeps a site free on each side, so that its pins are reached without taking the
# neighbours' tracks: the router then rips up fewer released nets around it.
proc legalise_new {} {
  global block cells_before
  set locked {}
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      lappend added $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"
        && [lrange [dict get $cells_before $name] 1 end] eq [lrange [cell_state $inst] 1 end]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [lmap name $added {get_cells $name}] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalise_new

set displacement 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($dbu)}]
  set displacement [expr {max($displacement, $distance)}]
}
puts [format "ECO cells placed, at most %.1f um from the tapped registers' mean" $displacement]

# CLOCK
# Each new register takes the clock net of the nearest released scan flop that no clock gate
# drives, as the release's lockup latches do (nearest_ungated_leaf would also meet the new flops,
# which have no clock yet).
proc nearest_released_leaf {block inst} {
  global cells_before
  lassign [$inst getLocation] x y
  set best ""
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || ![dict exists $cells_before [$other getName]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set net [[$other findITerm CLK] getNet]
    if {![under_clock_gate $net]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated clock leaf for [$inst getName]"
  }
  return $best
}

set leaves {}
foreach inst $flops {
  set leaf [nearest_released_leaf $block $inst]
  [$inst findITerm CLK] connect $leaf
  dict incr leaves [$leaf getName]
}
dict for {leaf count} $leaves {
  puts "clock leaf $leaf: $count new registers"
}

# SCAN
# The chains are traced from their scan_in pins as the hand-off's scan order traces them. The new
# registers join the chain of the released flop nearest to them whose SI comes straight from
# another flop's QN, as a segment just before it, in nearest-neighbour order from that other
# flop. They take that flop's scan enable.
proc trace_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set limit [llength [$block getInsts]]
  set flops {}
  while {1} {
    set found ""
    set pending [list $net]
    while {[llength $pending] && $found eq ""} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return $flops
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [$inst getMaster]
        if {$pin eq "SI"} {
          set found [list $inst QN]
          lappend flops $inst
        } elseif {$pin eq "D" && [string match DLL* [$master getName]]} {
          set found [list $inst Q]
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          set found [list $inst "scan_out\[$index\]"]
        } elseif {$pin eq "A" && [string match BUF* [$master getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$found eq "" || [llength $flops] > $limit} {
      error "chain $chain does not reach scan_out\[$chain\]"
    }
    set net [[[lindex $found 0] findITerm [lindex $found 1]] getNet]
  }
}

set x_sum 0
set y_sum 0
foreach inst $flops {
  lassign [$inst getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set centre_x [expr {$x_sum / [llength $flops]}]
set centre_y [expr {$y_sum / [llength $flops]}]
set best ""
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  foreach inst [trace_chain $block $chain] {
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_chain $chain
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  error "no released flop takes SI straight from another flop"
}
set previous [[[$best findITerm SI] getNet] getFirstOutput]
set order {}
set remaining $flops
lassign [[$previous getInst] getLocation] x y
while {[llength $remaining]} {
  set nearest ""
  foreach inst $remaining {
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  lappend order $nearest
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
  lassign [$nearest getLocation] x y
}
set scan_net [$previous getNet]
set enable [[$best findITerm SE] getNet]
foreach inst $order {
  [$inst findITerm SI] connect $scan_net
  [$inst findITerm SE] connect $enable
  set scan_net [[$inst findITerm QN] getNet]
}
set last_si [$best findITerm SI]
$last_si disconnect
$last_si connect $scan_net
puts "scan: [llength $order] registers join chain $best_chain between [[$previous getInst] getName] and [$best getName]"

# The chain's length in the flow's scan report grows by the new registers
set channel [open build/$design/reports/scan_chains.txt]
set report [read $channel]
close $channel
set pattern "(scan_in\\\[$best_chain\\\] to scan_out\\\[$best_chain\\\]: \[^\n\]* then )(\\d+)( flops)"
if {![regexp $pattern $report -> head own tail]} {
  error "the scan report gives no length for chain $best_chain"
}
regsub $pattern $report "\\1[expr {$own + [llength $order]}]\\3" report
file mkdir $eco_build/reports
set channel [open $eco_build/reports/scan_chains.txt w]
puts -nonewline $channel $report
close $channel
global_connect

# REPAIR
# Unchanged nets keep their extracted parasitics, and a new or changed net takes the placement
# estimate.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner build/$design/5_3_eco.spef
}
report_eco "Logic connected"

# The setup repair first sizes and swaps new cells alone, the released cells marked as not to be
# touched. Threshold swaps, which keep a cell's outline and pins, then serve released cells too.
# A marked cell also refuses a buffer before its pins (ODB-0370), so the hold repair runs
# without the mark.
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set setup_margin 5
repair_timing -setup -sequence "vt_swap,sizeup,swap" -setup_margin $setup_margin -repair_tns 100 \
  -max_iterations 2000
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
repair_timing -setup -sequence "vt_swap" -setup_margin $setup_margin -repair_tns 100 -max_iterations 2000

# The hold repair buffers only nets that the ECO made or whose pins it changed, since a buffer on
# a released net routes two more nets again. Released endpoints keep their nets, though the new
# registers on their clock leaves and the route around the new cells can move their slack:
# sign-off's hold check judges them.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $nets_before [$net getName]]
      && [dict get $nets_before [$net getName]] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $setup_margin
foreach net $held {
  $net setDoNotTouch 0
}
report_eco "After repair"
legalise_new
global_connect

# CHANGED NETS
# A net whose pins changed, or one of whose cells is new, resized or moved, loses its wires and
# is routed again. A threshold swap keeps the cell's outline and pins, as the release's own swap
# after routing does, so it keeps the wires.
proc wire_state {state} {
  return [lreplace $state 0 0 [regsub {_(R|L|SL)$} [lindex $state 0] {}]]
}
set touched 0
set touched_nets {}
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
    set name [$inst getName]
    set changed [expr {![dict exists $cells_before $name]
      || [wire_state [dict get $cells_before $name]] ne [wire_state [cell_state $inst]]}]
  }
  if {$changed} {
    incr touched
    lappend touched_nets $net
    destroy_wires $net
  }
}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[lrange $before 1 end] ne [lrange [cell_state $inst] 1 end]} {
    incr moved
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "ECO: $added cells added, $resized resized, $moved moved, $removed removed, $touched nets routed again"
if {$moved || $removed} {
  error "the ECO moved $moved and removed $removed released cells"
}
global_route -end_incremental -congestion_report_file $eco_build/reports/congestion_eco.rpt

# ECO_UNTIL=global_route stops here with the database written, to judge a change before the
# detailed route.
if {[info exists ::env(ECO_UNTIL)] && $::env(ECO_UNTIL) eq "global_route"} {
  report_eco "Global route, new and changed nets estimated from placement"
  write_db $eco_build/1_eco_grt.odb
  exit
}

# DETAILED ROUTE
# As in the release's ECO stage: a net that the router stops on with DRT-1231 (a pin without an
# access point) beside a new cell loses its wires too, and the route is run again.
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

# DOUBLE-SPACED CLOCK NETS
# The router reads the released wires of the clock tree's double-spaced nets as spacing
# violations at their pins, where their own route tapered them to the default rule, and routes
# them again with their neighbours even where nothing changed: a detailed route of the released
# database, unchanged, routed 19 released nets again, the tree's 14 double-spaced nets among
# them. A double-spaced net whose pins lie more than a margin from every pin of the nets that
# the ECO routes again keeps its wires: its rule is lifted for the route and given back after
# it. One that comes nearer keeps its rule through the route, so that new wires keep double
# spacing from it.
proc pin_box {net margin} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  set box {}
  foreach rect $boxes {
    set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {$box eq ""} {
      set box $corners
    } else {
      lassign $box x0 y0 x1 y1
      lassign $corners a0 b0 a1 b1
      set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc boxes_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

set rule_margin [expr {10 * $dbu}]
set touched_boxes [lmap net $touched_nets {pin_box $net $rule_margin}]
set lifted_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || $net in $touched_nets} {
    continue
  }
  set box [pin_box $net 0]
  set near 0
  foreach other $touched_boxes {
    if {[boxes_meet $box $other]} {
      set near 1
      break
    }
  }
  if {$near} {
    puts "double spacing kept through the route on [$net getName]"
  } else {
    set saved [odb::dbWire_create $block 0]
    $saved append [$net getWire]
    lappend lifted_rules $net $rule $saved
    $net setNonDefaultRule NULL
  }
}
puts "double spacing lifted for the route on [expr {[llength $lifted_rules] / 3}] nets clear of the ECO"

# The shapes of a wire, to tell whether the route changed one
proc wire_shapes {wire} {
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  set shapes {}
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return [lsort $shapes]
}

set route_attempts 3
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $eco_build/reports/eco_drc.rpt \
      -output_maze $eco_build/reports/eco_maze.log \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  puts "ECO route attempt $attempt stopped: $message"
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

# The route writes every wire again, and those of a net without its rule as if of the default
# rule throughout. A lifted net whose shapes the route left as they were takes its released
# wire back, with its rule's tapers, so that its released route stands unchanged. One that the
# route changed would keep only default spacing, so the ECO stops.
set restored 0
foreach {net rule saved} $lifted_rules {
  $net setNonDefaultRule $rule
  if {[wire_shapes [$net getWire]] ne [wire_shapes $saved]} {
    error "the route changed the wires of [$net getName], whose double spacing was lifted"
  }
  odb::dbWire_destroy [$net getWire]
  $saved attach $net
  incr restored
}
puts "released wires given back to $restored of [expr {[llength $lifted_rules] / 3}] nets whose rule was lifted"

# SCAN ENABLE DRIVER
# The new flops' SE pins join the enable net of the nearest chain flop, whose driver then takes
# their load too. On the tops of runs 26 and 27 that net is a BUFx5 branch of the scan_en tree
# beside the register port, and with the seventeen new pins its worst SE pin read 0.3405 ns at
# SS on the extracted route (run 28), over the scan flops' Liberty limit of 320 ps. The driver
# has no free site beside it to grow into, and other enables for the new flops (a buffer of
# their own, the nearest scan_en buffers, the branch's feed) left M2 shorts among the new cells
# in the ECO's route (runs 27 to 29). So, once routed, the driver takes the super-low threshold
# of its cell, whose outline and pins are the same, and every wire stays: on run 29's extracted
# ECO its worst SE pin then read 318.6 ps at SS, and its delay at FF fell by 3.1 ps.
set enable_driver [[$enable getFirstOutput] getInst]
set enable_master [$enable_driver getMaster]
if {![regsub {_(R|L|SL)$} [$enable_master getName] {_SL} fast_name]} {
  error "the scan enable driver [$enable_driver getName] is [$enable_master getName], of no threshold"
}
set fast_master [[ord::get_db] findMaster $fast_name]
proc pin_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $boxes]
}
if {$fast_master eq "NULL" || [$fast_master getWidth] != [$enable_master getWidth]
    || [$fast_master getHeight] != [$enable_master getHeight]
    || [pin_boxes $fast_master] ne [pin_boxes $enable_master]} {
  error "no $fast_name of the outline and pins of [$enable_master getName]"
}
if {$fast_master ne $enable_master} {
  $enable_driver swapMaster $fast_master
}
puts "scan enable driver [$enable_driver getName] on [$enable getName] ([llength [$enable getITerms]] pins):\
  [$enable_master getName] to $fast_name"

# Written under the name of the release's ECO stage, whose place it takes, so that the release's
# extraction, threshold swap, fill and final stages follow unchanged.
write_db $eco_build/5_3_eco.odb
write_sdc $eco_build/5_3_eco.sdc

set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "the ECO's detailed route left $markers violations"
}
