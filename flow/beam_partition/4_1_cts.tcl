source flow/common/setup.tcl
source flow/beam_partition/settings.tcl
source flow/beam_partition/corners.tcl

read_db [stage_path $design 3_4_place]
read_libraries SS
read_flow_constraints $design
set_parasitics_estimate
set_clock_wire_estimate
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, balanced only coarsely against
# the registers. They leave the clock net here and join the register tree once it is built.
set macro_clocks {}
set macro_clock_pin clk
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# TREE
# M5 wires and large LVT buffers keep the insertion delay near 230 ps at the slow corner.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 12
set clock_cluster_diameter 25
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

# MACROS ON THE REGISTER TREE
# Each macro's clock comes from a branch point of the ungated register tree, chosen so that it
# arrives nearest its target. One buffer stands beside the branch point, so the tree sees a small
# input and the registers' arrivals stay as built. A second beside the macro keeps the slew at
# its pin low after the long wire. A net under a clock gate would stop the macro with that
# gate's enable.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc under_clock_gate {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc register_tree_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [net_driver $net] ne "" && ![under_clock_gate $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# The macro's inputs need 50 ps of hold at every corner, which would take several hold buffers
# on each of its 300 inputs. A clock 80 ps ahead of the registers covers that, and the macro's
# read and write paths keep hundreds of ps of setup.
set macro_clock_lead 80
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_buffer_gap 1.0

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrival [mean_clock_arrival core_clk]
set macro_target [expr {$register_arrival - $macro_clock_lead}]
puts [format "Mean register arrival %.1f ps, macro target %.1f ps" $register_arrival $macro_target]

proc add_clock_buffer {block name master load} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $load connect $net
  return $buffer
}

set candidates [register_tree_nets $block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach macro_clock $macro_clocks {
  set macro [$macro_clock getInst]

  # Pin buffer on the side of the macro that faces the logic
  lassign [$macro_clock getAvgXY] found pin_x pin_y
  set macro_box [$macro getBBox]
  set side [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
  set pin_buffer [add_clock_buffer $block clkbuf_macro_${index}_pin $buffer_master $macro_clock]
  $pin_buffer setLocation [expr {$pin_x + $side * round(($macro_halo_x + $macro_buffer_gap) * $dbu)}] $pin_y
  $pin_buffer setPlacementStatus PLACED
  set branch_buffer [add_clock_buffer $block clkbuf_macro_${index}_branch $buffer_master \
    [$pin_buffer findITerm A]]
  $branch_buffer setPlacementStatus PLACED
  incr index

  # Every net of the register tree is tried, and the best one kept
  set pin [get_pins [$macro getName]/$macro_clock_pin]
  set best ""
  foreach net $candidates {
    $branch_buffer setLocation {*}[[[net_driver $net] getInst] getLocation]
    [$branch_buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([get_property $pin arrival_max_rise] - $macro_target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $branch_buffer setLocation {*}[[[net_driver $best] getInst] getLocation]
  [$branch_buffer findITerm A] connect $best
  estimate_parasitics -placement
  puts [format "%s on %s, clock arrival %.1f ps" [$macro getName] [$best getName] \
    [get_property $pin arrival_max_rise]]
}

# LEGALISATION
detailed_placement
check_placement -verbose

# New buffers join the supply nets
global_connect

# REPORT
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

write_db [stage_path $design 4_1_cts]
