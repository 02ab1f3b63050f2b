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
  global block lockup_latch clock_net latches repeaters dbu scan_repeater scan_repeater_step
  lassign [[$si getInst] getLocation] to_x to_y
  set latch [scan_lockup $block scan_lockup_${band}_$latches $lockup_latch $clock_net $net $si \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr latches

  set length [expr {(abs($to_x - $x) + abs($to_y - $y)) / double($dbu)}]
  set count [expr {int($length / $scan_repeater_step)}]
  set master [[ord::get_db] findMaster $scan_repeater]
  set feed [[$latch findITerm Q] getNet]
  $si disconnect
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
close $report
puts "Stitched $scan_chains chains of $lengths flops after the partitions, with $latches lockup latches"

# New buffers and latches join the supply nets
global_connect

write_db [stage_path $design 3_3_scan_stitch]
