source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 3_2_place_global]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_pin] getNet]

# BANDS
# Bands as the clock tree sees them: each row's reaches halfway into the channels on either
# side, and the south band lies below the south row's.
set row_low {}
set row_high {}
foreach row $partition_rows {
  set box [[$block findInst [lindex $row 0]] getBBox]
  lappend row_low [$box yMin]
  lappend row_high [$box yMax]
}
set channel [expr {[lindex $row_low 0] - [lindex $row_high 1]}]
proc band_of {inst} {
  global row_low channel partition_rows
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set rows [llength $partition_rows]
  for {set row 0} {$row < $rows} {incr row} {
    if {$y >= [lindex $row_low $row] - $channel / 2} {
      return $row
    }
  }
  return south
}

# Bands counted from the north, for the order of the chains
proc band_number {inst} {
  global partition_rows
  set band [band_of $inst]
  return [expr {$band eq "south" ? [llength $partition_rows] : $band}]
}

# LOCKUPS
# A lockup latch stands beside the launching flop or partition pin and takes the launching
# side's clock leaf, which the clock tree finds from the latch's input. The long route from the
# latch to the capturing flop's SI then starts at the falling edge, half a cycle ahead of any
# capture: the shift mode has 5 ns for it, and the functional mode does not time SI for setup.
# A route longer than scan_repeater_step gets repeaters along the straight line, placed by
# legalisation. The latch's name carries the launching band.
set latches 0
set repeaters 0
proc add_lockup {band net si x y} {
  global block lockup_latch clock_net latches dbu
  set latch [scan_lockup $block scan_lockup_${band}_$latches $lockup_latch $clock_net $net $si \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr latches
  $si disconnect
  add_repeaters [[$latch findITerm Q] getNet] $si $x $y
}

# Repeaters on the straight line from (x, y) in database units to the scan input si, one each
# scan_repeater_step, from the net that reaches (x, y) onto si
proc add_repeaters {feed si x y} {
  global block repeaters dbu scan_repeater scan_repeater_step
  lassign [[$si getInst] getLocation] to_x to_y
  set length [expr {(abs($to_x - $x) + abs($to_y - $y)) / double($dbu)}]
  set count [expr {int($length / $scan_repeater_step)}]
  set master [[ord::get_db] findMaster $scan_repeater]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set buffer [odb::dbInst_create $block $master scan_repeater_$repeaters]
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block scan_repeater_${repeaters}_out]
    [$buffer findITerm Y] connect $feed
    $buffer setLocation [expr {round($x + ($to_x - $x) * $share)}] [expr {round($y + ($to_y - $y) * $share)}]
    $buffer setPlacementStatus PLACED
    incr repeaters
  }
  $si connect $feed
}

proc scan_input_on {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

# CHAINS
# The top's part of chain k starts at the end of the fourth chain of u_beam(k).
set starts {}
set rows_of {}
set row_index 0
foreach row $partition_rows {
  foreach name $row {
    regexp {(\d+)$} $name -> chain
    set iterm [[$block findInst $name] findITerm "scan_out\[3\]"]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_scan_end]
      $iterm connect $net
    }
    dict set starts $chain $net
    dict set rows_of $chain $row_index
  }
  incr row_index
}
set lengths [scan_stitch $block $scan_chains $scan_strip_height $port_buffer $starts band_number]

# ROUTES INTO THE PARTITIONS
# scan_in[k] on the south edge drives u_beam(k)/scan_in[0] with no flop between them, as the RTL
# connects it. The route runs from the port buffer beside the port to the spine, up the spine and
# across to the partition pin. With BUFx4 every 60 um, as on the latch routes, the global route
# of the longest (562 um, on M2 and M3) read 902.7 ps outside u_beam1 in the shift mode at SS
# against 740, about 60 ps a stage. Buffers of the route's own size every 100 um, the port buffer
# among them, read about 210 ps less on the same placement. The next stage legalises them.
set route_repeater BUFx16f_ASAP7_75t_L
set route_step 100.0
set west_edge [[[$block findInst [lindex [lindex $partition_rows 0] 0]] getBBox] xMax]
set east_edge [[[$block findInst [lindex [lindex $partition_rows 0] 1]] getBBox] xMin]
set spine_x [expr {($west_edge + $east_edge) / 2}]
set core_y [[$block getCoreArea] yMin]

# Repeaters at equal steps along the path through points (each {x y} in database units, the
# first the driver's place), from the net feed onto the input iterm
proc add_path_repeaters {feed iterm points} {
  global block dbu route_repeater route_step route_repeaters
  set legs {}
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {int($length / double($dbu) / $route_step)}]
  set master [[ord::get_db] findMaster $route_repeater]
  for {set index 1} {$index <= $count} {incr index} {
    set at [expr {$length * double($index) / ($count + 1)}]
    foreach leg $legs {
      lassign $leg from to size
      if {$at <= $size} {
        break
      }
      set at [expr {$at - $size}]
    }
    set share [expr {$size > 0 ? $at / double($size) : 0.0}]
    set x [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share)}]
    set y [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share)}]
    set buffer [odb::dbInst_create $block $master scan_route_$route_repeaters]
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block scan_route_${route_repeaters}_out]
    [$buffer findITerm Y] connect $feed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr route_repeaters
  }
  $iterm connect $feed
  return [list $count [expr {$length / double($dbu)}]]
}

set route_repeaters 0
set route_report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pin [[$block findInst u_beam$chain] findITerm "scan_in\[0\]"]
  set feed [$pin getNet]
  set driver ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$feed getITerms]] != 2} {
    error "u_beam$chain/scan_in\[0\] is not fed by its port buffer alone"
  }
  set port_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set driver_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  $driver swapMaster [[ord::get_db] findMaster $route_repeater]
  $driver setLocation $driver_x $core_y
  $driver setPlacementStatus PLACED
  lassign [$pin getAvgXY] found pin_x pin_y
  $pin disconnect
  lassign [add_path_repeaters $feed $pin [list [list $driver_x $core_y] [list $spine_x $core_y] \
    [list $spine_x $pin_y] [list $pin_x $pin_y]]] count length
  lappend route_report [format "scan_in\[%d\] to u_beam%d/scan_in\[0\]: %.1f um, %d repeaters" \
    $chain $chain $length $count]
}

# Each chain takes a latch where it leaves its partition and wherever it passes from one band
# into another.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [dict get $starts $chain]
  set si [scan_input_on $net]
  set name [lindex [lindex $partition_rows [dict get $rows_of $chain]] [expr {$chain % 2}]]
  lassign [[[$block findInst $name] findITerm "scan_out\[3\]"] getAvgXY] found x y
  add_lockup [dict get $rows_of $chain] $net $si $x $y
  set previous [$si getInst]
  while {1} {
    set net [[$previous findITerm QN] getNet]
    set si [scan_input_on $net]
    if {$si eq ""} {
      break
    }
    set inst [$si getInst]
    if {[band_of $previous] ne [band_of $inst]} {
      lassign [$previous getLocation] x y
      add_lockup [band_of $previous] $net $si $x $y
    }
    set previous $inst
  }
}

set traced [scan_trace $block]
if {$traced ne $lengths} {
  error "chains traced as $traced, stitched as $lengths"
}

set report [open build/$design/reports/scan_chains.txt w]
set chain 0
foreach length $lengths {
  puts $report "scan_in\[$chain\] to scan_out\[$chain\]: u_beam$chain, then $length flops"
  incr chain
}
puts $report "lockup latches: $latches, with $repeaters repeaters on their routes"
foreach line $route_report {
  puts $report $line
  puts $line
}
close $report
puts "Stitched $scan_chains chains of $lengths flops after the partitions, with $latches lockup latches"

# New buffers and latches join the supply nets
global_connect

write_db [stage_path $design 3_3_scan_stitch]
