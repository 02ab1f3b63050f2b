source flow/precoder/settings.tcl

# TARGETS
# Floorplan targets of the top, as the plan states them
set site 0.054
set row 0.27
set target_pitch_y 0.192
set target_spine 10.0
set spine_tolerance $site
set channel_range {2.0 10.0}
set target_orientations {west R0 east MY}
set target_layers {M2 M7}
set south_ports {clk rst_n s_axis_* reg_* scan_*}
set north_ports {m_axis_*}

# CHECK_STAGE floorplan reads the floorplan and placed the placed database. CHECK_PERTURB spoils
# the loaded copy or the settings in one way, to show that the check of that name fails.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set perturb [expr {[info exists ::env(CHECK_PERTURB)] ? $::env(CHECK_PERTURB) : ""}]
set database [dict get {floorplan 2_1_floorplan placed 3_4_place} $stage]
read_db build/$design/$database.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc on_grid {value pitch} {
  global dbu
  return [expr {$value % round($pitch * $dbu) == 0}]
}

proc instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc move {inst dx dy} {
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

# Flips an instance in place, its outline unchanged
proc reorient {inst orientation} {
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation $x $y
}

proc move_pin {name edge} {
  global die
  set y [expr {$edge eq "north" ? [microns [$die yMax]] : 0}]
  place_pin -pin_name $name -layer M5 -location [list 20 $y] -pin_size {0.024 0.192} -force_to_die_boundary
}

set engine_macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $macro_master ? $inst : [continue]}
}]

# PERTURBATIONS
switch $perturb {
  "" {}
  grid {
    move [instance u_beam2] 0 [expr {round($row * $dbu)}]
  }
  orientation {
    reorient [instance u_beam5] R0
  }
  rows {
    set south [instance u_beam6]
    set north [instance u_beam0]
    set south_y [lindex [$south getLocation] 1]
    set north_y [lindex [$north getLocation] 1]
    move $south 0 [expr {$north_y - $south_y}]
    move $north 0 [expr {$south_y - $north_y}]
  }
  spine {
    foreach pair $partition_rows {
      move [instance [lindex $pair 1]] [expr {4 * round($site * $dbu)}] 0
    }
  }
  channel {
    foreach name [lindex $partition_rows end] {
      move [instance $name] 0 [expr {-42 * round($target_pitch_y * $dbu)}]
    }
  }
  facing {
    set west [instance u_beam2]
    set east [instance u_beam3]
    set west_x [lindex [$west getLocation] 0]
    set east_x [lindex [$east getLocation] 0]
    move $west [expr {$east_x - $west_x}] 0
    move $east [expr {$west_x - $east_x}] 0
  }
  ports {
    move_pin s_axis_tvalid north
    move_pin {m_axis_tdata[0]} south
  }
  macros {
    reorient [lindex $engine_macros 0] MX
  }
  layers {
    set max_routing_layer M8
  }
  default {
    error "unknown perturbation $perturb"
  }
}

set failures {}
proc fail {check message} {
  global failures
  lappend failures "\[$check\] $message"
}

# PARTITIONS
# Found by master and listed by row, north first, each row west then east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    dict set partitions [$inst getName] $inst
  }
}
if {[lsort [dict keys $partitions]] ne [lsort [concat {*}$partition_rows]]} {
  fail rows "partitions [lsort [dict keys $partitions]], expected [concat {*}$partition_rows]"
}

# GRID
# Instance x on the site grid and y on the common pitch of M4 and M6 (DR10), the core on whole
# sites and rows
dict for {name inst} $partitions {
  set box [$inst getBBox]
  if {![on_grid [$box xMin] $site]} {
    fail grid "$name x [microns [$box xMin]] um is off the $site um site grid"
  }
  if {![on_grid [$box yMin] $target_pitch_y]} {
    fail grid "$name y [microns [$box yMin]] um is off the $target_pitch_y um grid"
  }
}
foreach {value pitch} [list [$core xMin] $site [$core dx] $site [$core dy] $row] {
  if {![on_grid $value $pitch]} {
    fail grid "core outline [microns $value] um is off the $pitch um grid"
  }
}

# COLUMNS AND ROWS
# Each column on one x, each row on one y, rows from north to south in the listed order
set spine_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set row_boxes {}
foreach pair $partition_rows {
  lassign $pair west east
  if {![dict exists $partitions $west] || ![dict exists $partitions $east]} {
    continue
  }
  set west_box [[dict get $partitions $west] getBBox]
  set east_box [[dict get $partitions $east] getBBox]
  if {[$west_box xMax] > $spine_middle || [$east_box xMin] < $spine_middle} {
    fail rows "$west is not west of the spine or $east not east of it"
  }
  if {[$west_box yMin] != [$east_box yMin]} {
    fail rows "$west and $east do not stand on one row"
  }
  lappend row_boxes [list $west_box $east_box]
}
foreach column {0 1} {
  set edges [lsort -unique [lmap boxes $row_boxes {[lindex $boxes $column] xMin}]]
  if {[llength $edges] != 1} {
    fail rows "column $column stands at x [lmap edge $edges {microns $edge}] um"
  }
}
for {set index 1} {$index < [llength $row_boxes]} {incr index} {
  set north_box [lindex $row_boxes [expr {$index - 1}] 0]
  set south_box [lindex $row_boxes $index 0]
  if {[$south_box yMax] > [$north_box yMin]} {
    fail rows "row $index is not south of row [expr {$index - 1}]"
    continue
  }
  set channel [microns [expr {[$north_box yMin] - [$south_box yMax]}]]
  if {$channel < [lindex $channel_range 0] || $channel > [lindex $channel_range 1]} {
    fail channel [format "channel between rows %d and %d is %.3f um, outside %s" \
      [expr {$index - 1}] $index $channel $channel_range]
  }
}

# SPINE
foreach boxes $row_boxes {
  lassign $boxes west_box east_box
  set spine [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {abs($spine - $target_spine) > $spine_tolerance} {
    fail spine [format "spine %.3f um wide, target %.1f um" $spine $target_spine]
  }
}

# ORIENTATION AND PIN SIDE
# Orientation by the listed side, and every signal pin of a partition on its edge that faces
# the spine, wherever the partition stands
foreach pair $partition_rows {
  foreach name $pair side {west east} {
    if {![dict exists $partitions $name]} {
      continue
    }
    set inst [dict get $partitions $name]
    set expected [dict get $target_orientations $side]
    if {[$inst getOrient] ne $expected} {
      fail orientation "$name stands [$inst getOrient], $side instances stand $expected"
    }
    set box [$inst getBBox]
    set west_of_spine [expr {[$box xMin] + [$box xMax] < 2 * $spine_middle}]
    set edge [expr {$west_of_spine ? [$box xMax] : [$box xMin]}]
    set away 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMin] != $edge && [$pin xMax] != $edge} {
        incr away
      }
    }
    if {$away} {
      fail facing "$name has $away signal pins off its edge that faces the spine"
    }
  }
}

# PORTS
# Symbols, register port, reset, scan and clock on the south edge, results on the north; the
# clock enters on the spine.
set spine_low [[lindex $row_boxes 0 0] xMax]
set spine_high [[lindex $row_boxes 0 1] xMin]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set edge south
    }
  }
  foreach pattern $north_ports {
    if {[string match $pattern $name]} {
      set edge north
    }
  }
  if {$edge eq ""} {
    fail ports "$name has no edge in the plan"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {($edge eq "south" && [$box yMin] != [$die yMin]) || ($edge eq "north" && [$box yMax] != [$die yMax])} {
        fail ports "$name is not on the $edge edge"
      }
      if {$name eq $clock_pin && ([$box xMin] < $spine_low || [$box xMax] > $spine_high)} {
        fail ports "clock pin at x [microns [$box xMin]] um is not on the spine"
      }
    }
  }
}

# ENGINE MACROS
# Inside the south band, below the south row, pins facing the engine logic between them
if {[llength $engine_macros] != [llength $macro_sides] / 2} {
  fail macros "[llength $engine_macros] $macro_master macros, expected [expr {[llength $macro_sides] / 2}]"
}
set band_top [[lindex $row_boxes end 0] yMin]
foreach inst $engine_macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]
      || [$box yMax] > $band_top} {
    fail macros "$name lies outside the south band"
  }
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2}]
    incr pins
  }
  set pin_x [expr {$pin_x / $pins}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set facing [expr {$pin_x < $middle ? "west" : "east"}]
  set logic [expr {$middle < $spine_middle ? "east" : "west"}]
  if {$facing ne $logic} {
    fail macros "$name ([$inst getOrient]) has its pins facing $facing, away from the engine logic"
  }
}

# ROUTING LAYERS
# Signals within M2 to M7, M8 and M9 for power only
if {$min_routing_layer ne [lindex $target_layers 0] || $max_routing_layer ne [lindex $target_layers 1]} {
  fail layers "flow routes signals on $min_routing_layer to $max_routing_layer"
}
set top_level [[[[ord::get_db] getTech] findLayer [lindex $target_layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail layers "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# VERDICT
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  error "top floorplan check ($stage): [llength $failures] failures"
}
puts "top floorplan check ($stage): clean"
