source flow/common/setup.tcl
source flow/precoder/settings.tcl
source flow/precoder/clock_leaves.tcl

read_db [stage_path $design 3_4_place]
read_top_libraries SS
read_top_flow_constraints $design
set_parasitics_estimate
set_clock_wire_estimate
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc new_clock_buffer {name master x y input} {
  global block db dbu
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [new_clock_net ${name}_out]
  [$buffer findITerm Y] connect $output
  return $buffer
}

# CLOCK SINKS
# The clock port's net reaches the partitions, the engine macros, the registers and the clock
# gates. Partitions and macros leave it here; registers and gates are sorted by height into the
# south band or a row.
set clock_port [$block findBTerm $clock_pin]
set clock_net [$clock_port getNet]
set partition_clocks {}
set macro_clocks {}
set latch_clocks {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    dict set partition_clocks [$inst getName] $iterm
  } elseif {[$master isBlock]} {
    lappend macro_clocks $iterm
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    lappend latch_clocks $iterm
  } else {
    lappend sinks $iterm
  }
}
foreach iterm [concat [dict values $partition_clocks] $macro_clocks $latch_clocks $sinks] {
  $iterm disconnect
}
puts "Clock sinks: [dict size $partition_clocks] partitions, [llength $macro_clocks] macros,\
  [llength $latch_clocks] lockup latches, [llength $sinks] registers and gates"

# Rows by height, north first, from their partitions. A row's band reaches halfway into the
# channels on either side; the south band lies below the south row's.
set rows [llength $partition_rows]
set row_pins {}
set row_low {}
set row_high {}
foreach pair $partition_rows {
  set box [[$block findInst [lindex $pair 0]] getBBox]
  lappend row_low [$box yMin]
  lappend row_high [$box yMax]
  lassign [[dict get $partition_clocks [lindex $pair 0]] getAvgXY] found x y
  lappend row_pins $y
}
set channel [expr {[lindex $row_low 0] - [lindex $row_high 1]}]
set south_edge [expr {[lindex $row_low end] - $channel / 2}]

proc band_of {y} {
  global south_edge row_low channel rows
  if {$y < $south_edge} {
    return south
  }
  for {set row 0} {$row < $rows} {incr row} {
    if {$y >= [lindex $row_low $row] - $channel / 2} {
      return $row
    }
  }
  return [expr {$rows - 1}]
}

# Each band has two heads: one for its ungated registers and lockup latches, one for its clock
# gates. The gates' registers sit a gate and a tree deeper, so they are balanced apart.
set band_sinks {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set band [band_of [centre_y $inst]]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers"}]
  set previous [expr {[dict exists $band_sinks $band $kind] ? [dict get $band_sinks $band $kind] : {}}]
  dict set band_sinks $band $kind [linsert $previous end $iterm]
}
foreach band [lsort [dict keys $band_sinks]] {
  set kinds [dict get $band_sinks $band]
  puts "Band $band: [llength [expr {[dict exists $kinds registers] ? [dict get $kinds registers] : {}}]] registers,\
    [llength [expr {[dict exists $kinds gates] ? [dict get $kinds gates] : {}}]] clock gates"
}

# A head on the spine at the mean height of its sinks
proc add_head {band kind feed} {
  global band_sinks heads spine_x clock_head_buffer
  if {![dict exists $band_sinks $band $kind]} {
    return
  }
  set iterms [dict get $band_sinks $band $kind]
  set total 0
  foreach iterm $iterms {
    incr total [centre_y [$iterm getInst]]
  }
  set head [new_clock_buffer clkbuf_${kind}_$band $clock_head_buffer $spine_x \
    [microns [expr {$total / [llength $iterms]}]] $feed]
  foreach iterm $iterms {
    $iterm connect [[$head findITerm Y] getNet]
  }
  dict set heads ${kind}_$band $head
}

# TRUNK
# A chain of repeaters up the spine from the clock pin, at most clock_trunk_step apart, with one
# at the height of each row's partition clock pins. The chain carries nothing else, so that its
# delay is the buffers' and hardly the wires': the estimate and the routed wire differ least.
# At each row a tap hangs on the chain and feeds a driver for each partition clock pin and the
# row's two heads; the south band's tap hangs on the root. The trunk's nets get double spacing
# but the normal width, so that the routed wire is the one that the estimate assumed.
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set spine_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core_y [microns [[$block getCoreArea] yMin]]
set root [new_clock_buffer clkbuf_root $clock_root_buffer $spine_x [expr {$core_y + 1.0}] $clock_net]
set feed [[$root findITerm Y] getNet]
set trunk_nets [list $feed]
set heads {}
set taps {}
set tap [new_clock_buffer clkbuf_tap_south $clock_tap_buffer [expr {$spine_x + 1.0}] [expr {$core_y + 3.0}] $feed]
set tap_net [[$tap findITerm Y] getNet]
lappend trunk_nets $tap_net
dict set taps south $tap
add_head south registers $tap_net
add_head south gates $tap_net

set previous_y [expr {$core_y + 1.0}]
set repeaters 0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set y [microns [lindex $row_pins $row]]
  set steps [expr {int(ceil(($y - $previous_y) / $clock_trunk_step))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set repeater [new_clock_buffer clkbuf_trunk_$repeaters $clock_trunk_buffer \
      [expr {$spine_x - 1.0}] [expr {$previous_y + ($y - $previous_y) * $step / $steps}] $feed]
    set feed [[$repeater findITerm Y] getNet]
    lappend trunk_nets $feed
    incr repeaters
  }
  set previous_y $y

  set tap [new_clock_buffer clkbuf_tap_$row $clock_tap_buffer [expr {$spine_x + 1.0}] $y $feed]
  set tap_net [[$tap findITerm Y] getNet]
  lappend trunk_nets $tap_net
  dict set taps $row $tap

  # One driver for each partition clock pin, beside it in the spine
  foreach name [lindex $partition_rows $row] side {-1 1} {
    set driver [new_clock_buffer clkbuf_partition_$name $clock_partition_buffer \
      [expr {$spine_x + $side * 3.0}] $y $tap_net]
    [dict get $partition_clocks $name] connect [[$driver findITerm Y] getNet]
    dict set heads partition_$name $driver
  }
  add_head $row registers $tap_net
  add_head $row gates $tap_net
}
puts "Trunk: $repeaters repeaters and $rows taps"

set trunk_rule [create_ndr -name clock_trunk -spacing *2]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# GROUPS
# Registers behind each clock gate, found before the tree buffers them
proc gated_registers {inst} {
  set registers {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    set load_inst [$load getInst]
    if {[$load getIoType] ne "INPUT" || $load_inst eq $inst} {
      continue
    }
    if {[string match ICG* [[$load_inst getMaster] getName]]} {
      lappend registers {*}[gated_registers $load_inst]
    } else {
      lappend registers [$load_inst getName]
    }
  }
  return $registers
}

# Each group is {input pin, registers}: a head's, a partition driver's or a clock gate's input.
# A gates head's group holds every register behind its gates; each of its gates is a group of
# its own as well, balanced after the heads.
set groups {}
set gate_groups {}
set gated_nets {}
dict for {name head} $heads {
  set registers {}
  foreach iterm [[[$head findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $head || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated_nets [[$inst findITerm GCLK] getNet]
      set behind [gated_registers $inst]
      lappend registers {*}$behind
      if {[llength $behind]} {
        dict set gate_groups gate_[$inst getName] [list [$inst findITerm CLK] $behind $name]
      }
    } else {
      lappend registers [$inst getName]
    }
  }
  dict set groups $name [list [$head findITerm A] $registers]
}
# Each band is a group too: its tap's input, and the heads and partitions that the tap feeds.
# Its arrival is their latest one, and the delay that brings it to the target goes ahead of the
# tap, where every path inside the band shares it.
set band_groups {}
dict for {band tap} $taps {
  set members {}
  foreach name [dict keys $groups] {
    if {[regexp "^(registers|gates)_$band\$" $name]} {
      lappend members $name
    } elseif {$band ne "south" && [regexp {^partition_(.*)$} $name -> instance] && $instance in [lindex $partition_rows $band]} {
      lappend members $name
    }
  }
  dict set band_groups band_$band [list [$tap findITerm A] $members]
}
puts "Groups: [dict size $band_groups] bands, [dict size $groups] heads and partitions, [dict size $gate_groups] clock gates"

# TREES
# The tree builder works below the heads and the clock gates only, so the trunk stays as built.
set tree_nets [lmap name [dict keys $heads] {
  expr {[string match partition_* $name] ? [continue] : [[[[dict get $heads $name] findITerm Y] getNet] getName]}
}]
lappend tree_nets {*}[lmap net $gated_nets {$net getName}]
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf $clock_head_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

# SLOW LEAVES
# The tree builder leaves a few leaf nets with sinks far apart (u_writes' registers along the
# spine: 131 ps of slew at TT, against sign-off's 60 ps). The placement estimate reads such a
# net well below its routed slew (under 50 ps for one at 98 ps at TT in run 11), so a net whose
# sinks spread wider than clock_leaf_extent is cut too. Such a net's sinks are cut into groups
# at most clock_leaf_span across, each behind a buffer of its own at its centre. Only nets that
# drive registers or clock gates alone are cut: cutting one further up made a whole branch late.
# A clock gate that drives its registers itself is cut in the same way: five registers of
# u_station3 on one gate's output read 62.9 ps of slew at TT in run 13.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {![regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set sinks {}
      break
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$worst <= $clock_leaf_slew && $extent <= $clock_leaf_extent} {
    continue
  }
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
    set buffer [new_clock_buffer clkbuf_split_$split $clock_leaf_buffer [microns [expr {$x / [llength $cluster]}]] \
      [microns [expr {$y / [llength $cluster]}]] $net]
    foreach sink $cluster {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect [[$buffer findITerm Y] getNet]
    }
    incr split
  }
  puts [format "Leaf %s: %.1f ps of slew, %.1f um across, %d sinks in %d groups" [$net getName] $worst $extent \
    [llength $sinks] [llength $clusters]]
}

# BALANCE
# A partition's port registers see its clock pin's arrival plus its own insertion delay.
set insertion_ss [partition_insertion SS]
puts "Partition insertion delay at SS: $insertion_ss ps"
set_propagated_clock [all_clocks]

# A group is balanced by its latest register, not its mean: brought to the target by the mean,
# the late half of each group's leaves stood up to 64 ps past it (run 12). The early leaves then
# come up to the target one by one (LEAVES below).
proc latest_arrival {registers} {
  set latest 0.0
  foreach register $registers {
    set latest [expr {max($latest, [get_property [get_pins $register/CLK] arrival_max_rise])}]
  }
  return $latest
}

# A group's arrival: a partition's from its clock pin, a gates head's that of its latest gate,
# any other that of its latest register.
proc group_arrival {name} {
  global groups gate_groups band_groups insertion_ss
  if {[dict exists $band_groups $name]} {
    return [tcl::mathfunc::max {*}[lmap member [lindex [dict get $band_groups $name] 1] {group_arrival $member}]]
  }
  if {[dict exists $gate_groups $name]} {
    return [latest_arrival [lindex [dict get $gate_groups $name] 1]]
  }
  lassign [dict get $groups $name] input registers
  if {[string match partition_* $name]} {
    set driver [$input getInst]
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $driver} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        return [expr {[get_property $pin arrival_max_rise] + $insertion_ss}]
      }
    }
  }
  if {[string match gates_* $name]} {
    set latest ""
    dict for {gate group} $gate_groups {
      if {[lindex $group 2] eq $name} {
        set arrival [latest_arrival [lindex $group 1]]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    if {$latest ne ""} {
      return $latest
    }
  }
  return [latest_arrival $registers]
}

proc group_arrivals {names} {
  set arrivals {}
  foreach name $names {
    dict set arrivals $name [group_arrival $name]
  }
  return $arrivals
}

proc report_arrivals {} {
  global groups gate_groups
  set all {}
  dict for {name group} $groups {
    foreach register [lindex $group 1] {
      lappend all [get_property [get_pins $register/CLK] arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "  %d registers, arrival from %.1f to %.1f ps, mean %.1f ps" [llength $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean]
  set arrivals [group_arrivals [dict keys $groups]]
  foreach name [lsort [dict keys $arrivals]] {
    puts [format "  %-24s %6.1f ps" $name [dict get $arrivals $name]]
  }
  set gates [group_arrivals [dict keys $gate_groups]]
  if {[dict size $gates]} {
    set values [dict values $gates]
    puts [format "  %d clock gates, mean arrival from %.1f to %.1f ps" [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Delay buffers go ahead of a group's input pin, beside it. The step is the mean delay that one
# buffer gave in the pass before.
set delay_count 0
set delay_step $clock_delay_step
proc balance {names target} {
  global groups gate_groups band_groups delay_count delay_step clock_balance_passes clock_delay_buffer
  for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
    estimate_parasitics -placement
    set arrivals [group_arrivals $names]
    if {$pass > 0} {
      set total 0.0
      set count 0
      dict for {name buffers} $added {
        if {$buffers > 0} {
          set total [expr {$total + ([dict get $arrivals $name] - [dict get $before $name]) / $buffers}]
          incr count
        }
      }
      if {$count} {
        set delay_step [expr {$total / $count}]
      }
    }
    set values [dict values $arrivals]
    puts [format "  pass %d: target %.1f ps, step %.1f ps, groups from %.1f to %.1f ps" $pass $target \
      $delay_step [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    set before $arrivals
    set added {}
    set moved 0
    foreach name $names {
      if {[dict exists $gate_groups $name]} {
        set input [lindex [dict get $gate_groups $name] 0]
      } elseif {[dict exists $band_groups $name]} {
        set input [lindex [dict get $band_groups $name] 0]
      } else {
        set input [lindex [dict get $groups $name] 0]
      }
      set buffers [expr {int(floor(($target - [dict get $arrivals $name]) / $delay_step + 0.5))}]
      dict set added $name [expr {max($buffers, 0)}]
      lassign [$input getAvgXY] found x y
      for {set index 0} {$index < $buffers} {incr index} {
        set feed [$input getNet]
        $input disconnect
        set delay [new_clock_buffer clkbuf_delay_$delay_count $clock_delay_buffer \
          [microns $x] [microns $y] $feed]
        $input connect [[$delay findITerm Y] getNet]
        incr delay_count
        incr moved
      }
    }
    if {!$moved} {
      break
    }
  }
}

# Bands first, to the latest of them; then heads and partitions, then each clock gate, to the
# same target.
estimate_parasitics -placement
puts "Before balancing"
report_arrivals
set target [tcl::mathfunc::max {*}[dict values [group_arrivals [dict keys $groups]]]]
puts [format "Bands to %.1f ps" $target]
balance [dict keys $band_groups] $target
puts [format "Heads and partitions to %.1f ps" $target]
balance [dict keys $groups] $target
puts [format "Clock gates to %.1f ps" $target]
balance [dict keys $gate_groups] $target
estimate_parasitics -placement
puts "Groups balanced with $delay_count delay buffers"
report_arrivals

# LEAVES
# The tree builder balances each net apart, so the far clusters of a group still spread. Each
# leaf driver of registers whose mean arrival is early by more than half a step is brought to
# the target in the same way, ahead of its input. Late leaves stay as they are.
proc leaf_arrivals {} {
  global groups
  set leaves {}
  dict for {name group} $groups {
    foreach register [lindex $group 1] {
      set driver [net_driver [[[[ord::get_db_block] findInst $register] findITerm CLK] getNet]]
      dict lappend leaves [[$driver getInst] getName] [get_property [get_pins $register/CLK] arrival_max_rise]
    }
  }
  set means {}
  dict for {driver values} $leaves {
    dict set means $driver [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

set leaf_count 0
proc balance_leaves {target} {
  global block delay_count leaf_count delay_step clock_balance_passes clock_leaf_buffer clock_delay_buffer
  for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
    estimate_parasitics -placement
    set means [leaf_arrivals]
    set values [lsort -real [dict values $means]]
    puts [format "Leaf pass %d: %d leaves, mean arrival from %.1f to %.1f ps, target %.1f ps" $pass \
      [llength $values] [lindex $values 0] [lindex $values end] $target]
    set moved 0
    dict for {driver mean} $means {
      set buffers [expr {int(floor(($target - $mean) / $delay_step + 0.5))}]
      if {$buffers <= 0} {
        continue
      }

      # The chain hangs on the driver's output and takes over its registers only, so that other
      # branches on the same net keep their arrival.
      set inst [$block findInst $driver]
      set output [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
      }] 0]
      set net [$output getNet]
      set registers [lmap iterm [$net getITerms] {
        set load [$iterm getInst]
        expr {$load ne $inst && [$iterm getIoType] eq "INPUT" && [string match SDFH* [[$load getMaster] getName]] ? $iterm : [continue]}
      }]
      if {![llength $registers]} {
        continue
      }
      set x 0
      set y 0
      foreach iterm $registers {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set x [microns [expr {$x / [llength $registers]}]]
      set y [microns [expr {$y / [llength $registers]}]]
      set feed $net
      for {set index 0} {$index < $buffers} {incr index} {
        set master [expr {$index == $buffers - 1 ? $clock_leaf_buffer : $clock_delay_buffer}]
        set delay [new_clock_buffer clkbuf_delay_$delay_count $master $x $y $feed]
        set feed [[$delay findITerm Y] getNet]
        incr delay_count
        incr leaf_count
        incr moved
      }
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $feed
      }
    }
    if {!$moved} {
      break
    }
  }
}
balance_leaves $target

# Partitions follow the target again, since the heads' nets changed load.
balance [lmap name [dict keys $groups] {expr {[string match partition_* $name] ? $name : [continue]}}] $target

estimate_parasitics -placement
puts "Balanced with $delay_count delay buffers, $leaf_count of them at leaves"
report_arrivals
set register_target $target

# MACROS ON THE REGISTER TREE
# Each engine macro's clock comes off the south band's ungated tree, from the net whose driver
# is nearest in time to the macro's target less the two buffers that it adds. A buffer stands
# beside that driver and another beside the macro, so the tree sees a small load and the pin
# a sharp edge.
set macro_target [expr {$register_target - $macro_clock_lead}]
set buffer_master [$db findMaster $macro_clock_buffer]
set index 0
foreach macro_clock $macro_clocks {
  set macro [$macro_clock getInst]
  lassign [$macro_clock getAvgXY] found pin_x pin_y
  set macro_box [$macro getBBox]
  set side [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
  set pin_buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_${index}_pin]
  set pin_net [new_clock_net clknet_macro_${index}_pin]
  [$pin_buffer findITerm Y] connect $pin_net
  $macro_clock connect $pin_net
  $pin_buffer setLocation [expr {$pin_x + $side * round(($macro_halo_x + 1.0) * $dbu)}] $pin_y
  $pin_buffer setPlacementStatus PLACED
  set branch_buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_${index}_branch]
  set branch_net [new_clock_net clknet_macro_${index}_branch]
  [$branch_buffer findITerm Y] connect $branch_net
  [$pin_buffer findITerm A] connect $branch_net
  $branch_buffer setPlacementStatus PLACED

  # The ten nets whose drivers come nearest, counting 100 ps for the two buffers and the wire
  # to the macro, are tried.
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clknet_macro_* [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [under_clock_gate $net]} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![string match *clkbuf* [$driver_inst getName]] || [band_of [centre_y $driver_inst]] ne "south"} {
      continue
    }
    set arrival [get_property [get_pins [$driver_inst getName]/Y] arrival_max_rise]
    lappend candidates [list $net [expr {abs($arrival + 100.0 - $macro_target)}]]
  }
  set pin [get_pins [$macro getName]/$macro_clock_pin]
  set best ""
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 9] {
    set net [lindex $candidate 0]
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
  incr index
}
estimate_parasitics -placement
foreach macro_clock $macro_clocks {
  set pin [get_pins [[$macro_clock getInst] getName]/$macro_clock_pin]
  puts [format "%s clock arrival %.1f ps, target %.1f ps" [[$macro_clock getInst] getName] \
    [get_property $pin arrival_max_rise] $macro_target]
}

# LOCKUP LATCHES
# A lockup latch stands beside the flop or partition pin that feeds it and takes that sink's
# clock net, so that it closes with the launching flop and needs no spur of its own. Where that
# net comes from a clock gate, the latch takes the nearest ungated leaf instead: sign-off's rtl
# check read four latches on gated leaves as changes of 1,641 registers' next states, though
# their outputs feed scan inputs alone (runs 13 and 14). Behind a
# partition pin the launching flop is clocked the partition's insertion delay later than the
# pin (about 200 ps at SS), so that latch takes a chain of delay buffers from the pin's net of
# the same length: clocked at the pin itself, the eight such latches stood about 200 ps ahead
# of every register and made 281 ps of skew (run 13).
set latch_count 0
set latch_delays 0
set latch_ungated 0
foreach latch_clock $latch_clocks {
  set latch [$latch_clock getInst]
  set launch [net_driver [[$latch findITerm D] getNet]]
  set launch_inst [$launch getInst]
  if {[[$launch_inst getMaster] getName] eq $partition_master} {
    set feed [[dict get $partition_clocks [$launch_inst getName]] getNet]
    set buffers [expr {int(floor($insertion_ss / $delay_step + 0.5))}]
    lassign [$latch getLocation] x y
    for {set index 0} {$index < $buffers} {incr index} {
      set delay [new_clock_buffer clkbuf_latch_delay_$latch_delays $clock_delay_buffer \
        [microns $x] [microns $y] $feed]
      set feed [[$delay findITerm Y] getNet]
      incr latch_delays
    }
    $latch_clock connect $feed
  } elseif {![under_clock_gate [[$launch_inst findITerm CLK] getNet]]} {
    $latch_clock connect [[$launch_inst findITerm CLK] getNet]
  } else {
    $latch_clock connect [nearest_ungated_leaf $block $latch]
    incr latch_ungated
  }
  incr latch_count
}
puts "Lockup latches: $latch_count, with $latch_delays delay buffers behind partition pins, $latch_ungated on the nearest ungated leaf"

# LEGALISATION
# Legalising spreads the delay buffers that stood on one spot and moves arrivals by tens of ps,
# so a second round brings early bands, groups, gates and leaves to the target again. It only
# adds delay.
detailed_placement
estimate_parasitics -placement
puts "Legalised"
report_arrivals
puts "Second round"
balance [dict keys $band_groups] $target
balance [dict keys $groups] $target
balance [dict keys $gate_groups] $target
balance_leaves $target
detailed_placement
check_placement -verbose

# New buffers join the supply nets
global_connect

# REPORT
estimate_parasitics -placement
puts "Group arrivals, legalised"
report_arrivals
foreach latch_clock $latch_clocks {
  set latch [$latch_clock getInst]
  puts [format "  %-28s clock arrival %6.1f ps" [$latch getName] \
    [get_property [get_pins [$latch getName]/CLK] arrival_max_rise]]
}
report_clock_skew -digits 1
report_clock_latency -digits 1

write_db [stage_path $design 4_1_cts]
