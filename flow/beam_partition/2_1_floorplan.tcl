source flow/common/setup.tcl
source flow/beam_partition/settings.tcl

read_db [stage_path $design 1_synth]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_target [expr {$cell_area / $utilization}]
set macro_master_object [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro_master_object getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_object getHeight] / double($dbu)}]

# The north macros are mirrored in y, so their pins sit at the core's top edge less the pin
# offset in the master. We take the tallest row count below the target height that puts
# those pins on M4 tracks too.
set signal_mterm [lindex [lmap mterm [$macro_master_object getMTerms] {
  expr {[$mterm getSigType] eq "SIGNAL" ? $mterm : [continue]}
}] 0]
set pin_box [[lindex [$signal_mterm getMPins] 0] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set m4_offset [expr {round(0.012 * $dbu)}]
set rows [expr {int(floor(sqrt($core_target * $aspect_ratio) / $row_height))}]
while {1} {
  set core_top [expr {round(($core_margin_y + $rows * $row_height) * $dbu)}]
  if {($core_top - $pin_offset - $m4_offset) % $m4_pitch == 0} {
    break
  }
  incr rows -1
}
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_target / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "Core %.3f x %.3f um (%d sites, %d rows), die %.3f x %.3f um" \
  $core_width $core_height $sites $rows $die_width $die_height]
puts [format "Cells and macros %.1f um2, core %.1f um2, utilization %.2f%%, aspect %.3f" \
  $cell_area [expr {$core_width * $core_height}] \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}] [expr {$core_height / $core_width}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
set core [$block getCoreArea]
foreach {pattern vertical horizontal orientation} $macro_sites {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $macro_master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $macro_master matching $pattern, found [llength $found]"
  }
  set inst [lindex $found 0]

  if {$horizontal eq "west"} {
    set x [expr {[$core xMin] / double($dbu)}]
  } else {
    set x [expr {[$core xMax] / double($dbu) - $macro_width}]
  }
  if {$vertical eq "south"} {
    set y [expr {[$core yMin] / double($dbu)}]
  } else {
    set y [expr {[$core yMax] / double($dbu) - $macro_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# TAPS AND KEEP-OUTS
# Rows are cut around each macro by its halo, which keeps cells off the macro's pin edge.
set tap_master TAPCELL_ASAP7_75t_L
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# PINS
# Buses are listed by name and placed bit 0 first, from the middle outward.
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      lappend bits [list -1 $bterm_name]
    } elseif {[regexp "^$name\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set slot [expr {round($pin_slot * $dbu)}]
set middle_slot [expr {int($die_height * $dbu / 2 / $slot) * $slot}]
set east_edge [expr {$die_width}]

proc place_port {name layer slot_y} {
  global pin_track_offset pin_length east_edge dbu
  set y [expr {($slot_y + round([dict get $pin_track_offset $layer] * $dbu)) / double($dbu)}]
  set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
  place_pin -pin_name $name -layer $layer -location [list $east_edge $y] \
    -pin_size [list $pin_length $width] -force_to_die_boundary -placed_status
}

place_port $clock_pin M4 $middle_slot
foreach {side names} [list 1 $pins_north -1 $pins_south] {
  set index 1
  foreach name $names {
    foreach bit [port_bits $block $name] {
      set layer [lindex $pin_layers [expr {$index % 2}]]
      place_port $bit $layer [expr {$middle_slot + $side * $index * $slot}]
      incr index
    }
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports left without a place: $unplaced"
}

write_db [stage_path $design 2_1_floorplan]
