proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# LEVEL AND DATABASE
# FIGURES_LEVEL names the level (beam_partition or precoder) and FIGURES_STAGE the database that
# is read, 6_final unless given. FIGURES_BUILD and FIGURES_REPORT move the database folder and
# the report. FIGURES_PERTURB spoils the loaded copy in one way, to show that the figure of that
# name fails, and then reports into build/figures.
set level [setting FIGURES_LEVEL ""]
if {$level ni {beam_partition precoder}} {
  error "FIGURES_LEVEL is '$level', not beam_partition or precoder"
}
source flow/$level/settings.tcl

set stage [setting FIGURES_STAGE 6_final]
set build_dir [setting FIGURES_BUILD build/$design]
set perturb [setting FIGURES_PERTURB ""]
set report [setting FIGURES_REPORT $build_dir/reports/figures.txt]
if {$perturb ne ""} {
  set report build/figures/${level}_$perturb.txt
}

# TARGETS
set slvt_limit 0.35
set utilization_limit 1.0
set channel_range {0.0 10.0}
set channel_plan {2.0 5.0}
set target_spine 10.0
set site 0.054
set spine_tolerance $site

set database $build_dir/$stage.odb
if {![file exists $database]} {
  error "$database is missing"
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc square_microns {value} {
  global dbu
  return [expr {$value / double($dbu) / double($dbu)}]
}

proc area {inst} {
  set master [$inst getMaster]
  return [square_microns [expr {[$master getWidth] * wide([$master getHeight])}]]
}

# Area of a box that lies inside the core
proc core_share {box} {
  global core
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [square_microns [expr {wide($dx) * $dy}]]
}

# Fill and decap cells are core spacers. Taps, endcaps and antenna cells are the other
# physical-only cells.
proc cell_class {inst} {
  global partition_master
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set partition [expr {[info exists partition_master] && [$master getName] eq $partition_master}]
    return [expr {$partition ? "partition" : "macro"}]
  }
  if {$type eq "CORE_SPACER"} {
    return fill
  }
  if {$type in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    return tap
  }
  return logic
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

proc logic_cells {} {
  global block
  return [lmap inst [$block getInsts] {
    expr {[cell_class $inst] eq "logic" ? $inst : [continue]}
  }]
}

# PERTURBATIONS
switch $perturb {
  "" {}
  slvt {
    set cells [logic_cells]
    set wanted [expr {int(ceil(0.4 * [llength $cells]))}]
    set swapped 0
    foreach inst $cells {
      if {$swapped >= $wanted} {
        break
      }
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
        continue
      }
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
  }
  utilization {
    # Copies of the logic cells, unplaced, until they add the area of the whole core
    set cells [logic_cells]
    set added 0.0
    set target [core_share $core]
    set index 0
    while {$added < $target} {
      set inst [lindex $cells [expr {$index % [llength $cells]}]]
      odb::dbInst_create $block [$inst getMaster] figures_copy_$index
      set added [expr {$added + [area $inst]}]
      incr index
    }
  }
  channel {
    move [instance [lindex $partition_rows 2 0]] 0 [expr {-12 * $dbu}]
  }
  spine {
    foreach pair $partition_rows {
      move [instance [lindex $pair 1]] [expr {4 * round($site * $dbu)}] 0
    }
  }
  macro {
    set macro [lindex [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getName] eq $macro_master ? $inst : [continue]}
    }] 0]
    set partition [instance [lindex $partition_rows end 0]]
    move $macro 0 [expr {[[$partition getBBox] yMin] + $dbu - [[$macro getBBox] yMax]}]
  }
  read {
    if {$level eq "precoder"} {
      [instance [lindex $partition_rows 1 1]] rename figures_renamed
    } else {
      unset utilization
    }
  }
  default {
    error "unknown perturbation $perturb"
  }
}

set failures {}
proc fail {figure message} {
  global failures
  lappend failures "\[$figure\] $message"
}

set lines {}
proc record {line} {
  global lines
  lappend lines $line
  puts $line
}

proc percent {part whole} {
  return [format "%.2f%%" [expr {100.0 * $part / $whole}]]
}

record "Figures of $level, $database"

# CELLS BY CLASS
set counts {logic 0 tap 0 fill 0 macro 0 partition 0}
set areas {logic 0.0 tap 0.0 fill 0.0 macro 0.0 partition 0.0}
set block_core_area 0.0
set slvt_count 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  set inst_area [area $inst]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $inst_area}]
  if {$class in {macro partition}} {
    set block_core_area [expr {$block_core_area + [core_share [$inst getBBox]]}]
  }
  if {$class eq "logic" && [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $inst_area}]
  }
}

# SLVT SHARE
# Macros, partitions and physical-only cells are left out.
set logic_count [dict get $counts logic]
set logic_area [dict get $areas logic]
if {$logic_count == 0 || $logic_area <= 0} {
  fail read "no standard cells in $database"
} else {
  record [format "SLVT share: %d of %d cells (%s), %.1f of %.1f um2 (%s), limit %s" \
    $slvt_count $logic_count [percent $slvt_count $logic_count] \
    $slvt_area $logic_area [percent $slvt_area $logic_area] [percent $slvt_limit 1]]
  set blocks [expr {$level eq "precoder" ? "[dict get $counts partition] partitions, " : ""}]
  record [format "  left out: %d macros, %s%d taps and endcaps, %d fill and decap cells" \
    [dict get $counts macro] $blocks [dict get $counts tap] [dict get $counts fill]]
  if {$slvt_count > $slvt_limit * $logic_count} {
    fail slvt "[percent $slvt_count $logic_count] of the cells are SLVT, above [percent $slvt_limit 1]"
  }
}

# PARTITION ROWS
# Each row as its names and outlines, west then east, without outlines when one is missing
set rows {}
if {$level eq "precoder"} {
  foreach pair $partition_rows {
    set boxes {}
    foreach name $pair {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
        fail read "no partition $name"
        continue
      }
      lappend boxes [$inst getBBox]
    }
    lappend rows [list $pair [expr {[llength $boxes] == 2 ? $boxes : ""}]]
  }
}

# UTILIZATION
# Partition: cells and macros over the core. Top: its own cells over the core outside the
# partitions and macros. Logic leaves out fill, decap, taps and endcaps, as the floorplan did.
set core_area [core_share $core]
set tap_area [dict get $areas tap]
set fill_area [dict get $areas fill]
if {$level eq "beam_partition"} {
  set base [dict get $areas macro]
  set free_area $core_area
  set starting [expr {[info exists utilization] ? $utilization : ""}]
  set starting_text "floorplan starting figure (cells and macros over the core)"
} else {
  set base 0.0
  set free_area [expr {$core_area - $block_core_area}]
  set starting [expr {[info exists south_utilization] ? $south_utilization : ""}]
  set starting_text "floorplan starting figure of the south band"
}
set utilizations [list \
  "with fill" [expr {$base + $logic_area + $tap_area + $fill_area}] \
  "without fill and decap" [expr {$base + $logic_area + $tap_area}] \
  "logic only" [expr {$base + $logic_area}]]
if {$free_area <= 0 || $logic_area <= 0} {
  fail read [format "no area to measure: %.1f um2 of cells over %.1f um2" $logic_area $free_area]
} else {
  record [format "Utilization over %.1f um2 of core%s:" $free_area \
    [expr {$level eq "precoder" ? " outside partitions and macros" : ""}]]
  foreach {name used} $utilizations {
    set value [expr {$used / $free_area}]
    record [format "  %-24s %.1f um2, %s" $name $used [percent $value 1]]
    if {$value > $utilization_limit} {
      fail utilization "$name [percent $value 1], above 100%"
    }
  }
}
if {![string is double -strict $starting]} {
  fail read "no $starting_text in the settings of $level"
} else {
  record "  $starting_text [percent $starting 1]"
}

# The floorplan sized the south band for its cells and macros at the settings' figure. We
# measure the band up to the south row, the channel below that row included.
if {$level eq "precoder" && [llength [lindex $rows end 1]]} {
  set band_top [[lindex $rows end 1 0] yMin]
  set band_area [square_microns [expr {wide([$core dx]) * ($band_top - [$core yMin])}]]
  set band_used [dict get $areas macro]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[cell_class $inst] eq "logic" && [$box yMin] + [$box yMax] < 2 * $band_top} {
      set band_used [expr {$band_used + [area $inst]}]
    }
  }
  record [format "  south band, logic and macros %.1f um2 over %.1f um2, %s" $band_used $band_area \
    [percent $band_used $band_area]]
  if {$band_used > $utilization_limit * $band_area} {
    fail utilization "south band [percent $band_used $band_area], above 100%"
  }
}

# CHANNELS AND SPINE
if {$level eq "precoder"} {
  # Rows are listed north first.
  record [format "Channels between rows, limit %.1f to %.1f um, plan %.1f to %.1f um:" \
    {*}$channel_range {*}$channel_plan]
  for {set index 1} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows [expr {$index - 1}]] north_names north_boxes
    lassign [lindex $rows $index] south_names south_boxes
    if {![llength $north_boxes] || ![llength $south_boxes]} {
      continue
    }
    foreach column {0 1} side {west east} {
      set north_box [lindex $north_boxes $column]
      set south_box [lindex $south_boxes $column]
      set gap [microns [expr {[$north_box yMin] - [$south_box yMax]}]]
      set north_name [lindex $north_names $column]
      set south_name [lindex $south_names $column]
      record [format "  %s %s over %s %.3f um" $side $north_name $south_name $gap]
      if {$gap < [lindex $channel_range 0] || $gap > [lindex $channel_range 1]} {
        fail channel [format "%s to %s %.3f um" $north_name $south_name $gap]
      }
    }
  }

  record [format "Spine, target %.1f um within %.3f um:" $target_spine $spine_tolerance]
  foreach row $rows {
    lassign $row names boxes
    if {![llength $boxes]} {
      continue
    }
    set spine [microns [expr {[[lindex $boxes 1] xMin] - [[lindex $boxes 0] xMax]}]]
    record [format "  %s to %s %.3f um" {*}$names $spine]
    if {abs($spine - $target_spine) > $spine_tolerance + 1e-9} {
      fail spine [format "%s to %s %.3f um" {*}$names $spine]
    }
  }

  # MACRO NEIGHBOURS
  # The nearest partition or macro on each side that overlaps the macro's span, else the core edge
  set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $macro_master ? $inst : [continue]}
  }]
  if {![llength $macros]} {
    fail read "no $macro_master macros"
  }
  set neighbours [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
  }]
  record "Macro gaps:"
  foreach macro $macros {
    set box [$macro getBBox]
    set gaps [dict create \
      north [list core [expr {[$core yMax] - [$box yMax]}]] \
      south [list core [expr {[$box yMin] - [$core yMin]}]] \
      east [list core [expr {[$core xMax] - [$box xMax]}]] \
      west [list core [expr {[$box xMin] - [$core xMin]}]]]
    foreach other $neighbours {
      if {$other eq $macro} {
        continue
      }
      set other_box [$other getBBox]
      set x_span [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
      set y_span [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
      if {$x_span && $y_span} {
        fail macro "[$macro getName] overlaps [$other getName]"
        continue
      }
      set candidates {}
      if {$x_span} {
        if {[$other_box yMin] + [$other_box yMax] > [$box yMin] + [$box yMax]} {
          lappend candidates north [expr {[$other_box yMin] - [$box yMax]}]
        } else {
          lappend candidates south [expr {[$box yMin] - [$other_box yMax]}]
        }
      }
      if {$y_span} {
        if {[$other_box xMin] + [$other_box xMax] > [$box xMin] + [$box xMax]} {
          lappend candidates east [expr {[$other_box xMin] - [$box xMax]}]
        } else {
          lappend candidates west [expr {[$box xMin] - [$other_box xMax]}]
        }
      }
      foreach {side gap} $candidates {
        if {$gap < [lindex [dict get $gaps $side] 1]} {
          dict set gaps $side [list [$other getName] $gap]
        }
      }
    }
    set text {}
    dict for {side entry} $gaps {
      lassign $entry name gap
      lappend text [format "%s %.3f um (%s)" $side [microns $gap] $name]
      if {$gap < 0} {
        fail macro [format "[$macro getName] %s gap %.3f um to %s" $side [microns $gap] $name]
      }
    }
    record "  [$macro getName]: [join $text {, }]"
  }
}

# VERDICT
foreach failure $failures {
  record "FAIL $failure"
}
if {[llength $failures]} {
  record "figures of $level: [llength $failures] failures"
} else {
  record "figures of $level: clean"
}
file mkdir [file dirname $report]
set output [open $report w]
puts $output [join $lines \n]
close $output
if {[llength $failures]} {
  error "figures of $level: [llength $failures] failures"
}
