source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 1_synth]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Rounds up to a whole number of grid steps, in microns
proc grid_ceil {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# INSTANCES
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $partition_master} {
    dict set partitions [$inst getName] $inst
  } elseif {$master_name eq $macro_master} {
    lappend macros $inst
  }
}
set listed [concat {*}$partition_rows]
if {[lsort [dict keys $partitions]] ne [lsort $listed]} {
  error "partitions found: [lsort [dict keys $partitions]], rows list: $listed"
}
if {[llength $macros] != [llength $macro_sides] / 2} {
  error "expected [expr {[llength $macro_sides] / 2}] $macro_master macros, found [llength $macros]"
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

set partition_object [$db findMaster $partition_master]
set partition_width [microns [$partition_object getWidth]]
set partition_height [microns [$partition_object getHeight]]
set macro_object [$db findMaster $macro_master]
set macro_width [microns [$macro_object getWidth]]
set macro_height [microns [$macro_object getHeight]]

# SOUTH BAND AREA
# Cells of the south units as they will be after the scan swap, where each DFFHQN becomes
# the SDFH of its drive and flavour
set south_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lindex [split [$inst getName] /] 0] ni $south_units} {
    continue
  }
  set area [master_area $master]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    set area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]]
  }
  set south_area [expr {$south_area + $area}]
}
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# OUTLINE
# Across: side strip, west column, spine, east column, side strip
set partition_sites [expr {round($partition_width / $site_width)}]
if {abs($partition_sites * $site_width - $partition_width) > 1e-6} {
  error "partition width $partition_width is not a whole number of sites"
}
set core_sites [expr {2 * $side_sites + 2 * $partition_sites + $spine_sites}]
set core_width [expr {$core_sites * $site_width}]
set core_x [list $core_margin_x [expr {$core_margin_x + $core_width}]]
set west_x [expr {$core_margin_x + $side_sites * $site_width}]
set east_x [expr {$west_x + $partition_width + $spine_sites * $site_width}]

# Up: south band, channel, rows 3 to 0 with a channel between rows, north band. The row
# pitch is the partition height and channel, rounded up to the instance grid.
# The band's rows are fixed with the outline at RTL freeze; the utilization is reported.
set band_rows $south_band_rows
set band_height [expr {$band_rows * $row_height}]
set row_pitch [grid_ceil [expr {$partition_height + $row_channel}] $instance_pitch_y]
set channel [expr {$row_pitch - $partition_height}]
set south_row_y [grid_ceil [expr {$core_margin_y + $band_height + $channel}] $instance_pitch_y]
set rows [llength $partition_rows]
set north_row_top [expr {$south_row_y + ($rows - 1) * $row_pitch + $partition_height}]
set core_rows [expr {int(ceil(($north_row_top + $north_band - $core_margin_y) / $row_height - 1e-6))}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts [format "Die %.3f x %.3f um, core %.3f x %.3f um (%d sites, %d rows)" \
  $die_width $die_height $core_width $core_height $core_sites $core_rows]
puts [format "South band %.2f um (%d rows): cells %.1f um2 after scan, macros %.1f um2, %.1f%% of the band" \
  $band_height $band_rows $south_area $macro_area \
  [expr {100.0 * ($south_area + $macro_area) / ($band_height * $core_width)}]]
puts [format "Row pitch %.3f um, channel %.3f um, spine %.3f um" $row_pitch $channel [expr {$spine_sites * $site_width}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list [lindex $core_x 0] $core_margin_y [lindex $core_x 1] [expr {$core_margin_y + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ENGINE MACROS
# Flush with the core's south edge and its west or east side, pins facing the engine logic
set core [$block getCoreArea]
foreach inst $macros {side orientation} $macro_sides {
  if {$side eq "west"} {
    set x [microns [$core xMin]]
  } else {
    set x [expr {[microns [$core xMax]] - $macro_width}]
  }
  place_macro -macro_name [$inst getName] -location [list $x [microns [$core yMin]]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Rows are cut around the macros first, with a halo that keeps cells off their pin edge.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PARTITIONS
# place_macro takes the lower left corner of the oriented outline.
set row 0
foreach pair $partition_rows {
  set y [expr {$south_row_y + ($rows - 1 - $row) * $row_pitch}]
  foreach name $pair x [list $west_x $east_x] orientation {R0 MY} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [dict get $partitions $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
      error "$name landed at [microns [$box xMin]] [microns [$box yMin]], not $x $y"
    }
    if {[$box xMin] % round($site_width * $dbu) || [$box yMin] % round($instance_pitch_y * $dbu)} {
      error "$name is off the instance grid"
    }
  }
  incr row
}

# TAPS AND KEEP-OUTS
# Rows are cut again around the partitions, with their narrower halo, and get taps and endcaps.
set tap_master TAPCELL_ASAP7_75t_L
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $partition_halo_x \
  -halo_width_y $partition_halo_y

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
set spine_middle [expr {round(($west_x + $partition_width + $spine_sites * $site_width / 2) * $dbu)}]
set middle_slot [expr {$spine_middle / $slot * $slot}]

proc place_port {name layer slot_x edge} {
  global pin_track_offset pin_width pin_length die_height dbu
  set x [expr {($slot_x + round([dict get $pin_track_offset $layer] * $dbu)) / double($dbu)}]
  set y [expr {$edge eq "south" ? $pin_length / 2 : $die_height - $pin_length / 2}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list [dict get $pin_width $layer] $pin_length] -force_to_die_boundary -placed_status
}

proc place_ports {block names edge side middle_slot} {
  global pin_layers slot
  set index 1
  foreach name $names {
    foreach bit [port_bits $block $name] {
      set layer [lindex $pin_layers [expr {$index % 2}]]
      place_port $bit $layer [expr {$middle_slot + $side * $index * $slot}] $edge
      incr index
    }
  }
}

place_port $clock_pin M5 $middle_slot south
place_ports $block $pins_south_west south -1 $middle_slot
place_ports $block $pins_south_east south 1 $middle_slot

# The result pins are centred on the spine.
set north_bits [llength [concat {*}[lmap name $pins_north {port_bits $block $name}]]]
place_ports $block $pins_north north -1 [expr {$middle_slot + ($north_bits + 1) / 2 * $slot}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports left without a place: $unplaced"
}

# UTILIZATION
# The top's own cells over the core outside the partitions and macros
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set free_area [expr {$core_width * $core_height - $block_area}]
puts [format "Top cells %.1f um2 over %.1f um2 outside partitions and macros: %.1f%%" \
  $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]

write_db [stage_path $design 2_1_floorplan]
