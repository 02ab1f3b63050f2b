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

# HEADS
# Chain k enters u_beam(k) from a station flop of the partition's own row, the flop of that band
# nearest to the partition's scan_in[0] pin, so that the partition's first scan bit crosses no
# more than the spine beside it. The long route from the scan_in[k] port on the south edge ends
# at that flop's scan input, which the functional mode does not time for setup and the shift
# mode times at 10 ns (run 17: 871.4 ps outside u_beam0 against its 740 ps budget, with the
# port routed to the pin). The flop leaves the stitch of the rest, so each chain keeps its
# length.
set heads {}
set row_index 0
foreach row $partition_rows {
  foreach name $row {
    regexp {(\d+)$} $name -> chain
    lassign [[[$block findInst $name] findITerm "scan_in\[0\]"] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance ""
    foreach inst [$block getInsts] {
      if {![string match SDFHx* [[$inst getMaster] getName]] || [band_of $inst] ne $row_index
          || $inst in [dict values $heads]} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no flop in the band of $name for the head of chain $chain"
    }
    dict set heads $chain $best
    puts [format "Chain %d enters %s from %s, %.1f um from its scan_in\[0\]" $chain $name [$best getName] \
      [expr {$best_distance / double($dbu)}]]
  }
  incr row_index
}

# CHAINS
# The top's part of chain k after its head starts at the end of the fourth chain of u_beam(k).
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
set lengths [scan_stitch $block $scan_chains $scan_strip_height $port_buffer $starts band_number [dict values $heads]]

# The port's buffered net moves from the partition's scan_in[0] to the head's scan input, with
# repeaters from the buffer on, and the head's output drives the partition pin.
set head_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [dict get $heads $chain]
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
  $pin disconnect
  lassign [$driver getLocation] x y
  add_repeaters $feed [$head findITerm SI] $x $y
  set output [[$head findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$head getName]_scan"]
    [$head findITerm QN] connect $output
  }
  $pin connect $output
  lappend head_lengths [expr {[lindex $lengths $chain] + 1}]
}
set after_lengths $lengths
set lengths $head_lengths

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
foreach length $after_lengths {
  puts $report "scan_in\[$chain\] to scan_out\[$chain\]: 1 flop, then u_beam$chain, then $length flops"
  incr chain
}
puts $report "lockup latches: $latches, with $repeaters repeaters on their routes"
close $report
puts "Stitched $scan_chains chains of one flop, a partition and $after_lengths flops, with $latches lockup latches"

# New buffers and latches join the supply nets
global_connect

write_db [stage_path $design 3_3_scan_stitch]
