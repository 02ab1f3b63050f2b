# FLOORPLAN REGIONS OF THE TOP
# Sourced by the route diagnostics. load_floorplan_regions reads the partitions' and macros' boxes
# from the block in microns; region_of names the region of a point: over a partition or a macro,
# the south band under or beside the spine, the north band, the spine beside a partition row or
# in a row channel, or a side strip or row channel.
proc load_floorplan_regions {block} {
  global floorplan_regions
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set partitions {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set coords [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    if {[string match fakeram* [$master getName]]} {
      lappend macros $coords
    } else {
      lappend partitions [list [$inst getName] {*}$coords]
    }
  }
  if {[llength $partitions] == 0} {
    error "floorplan regions: no partition instances in the block"
  }
  # The spine runs between the east edge of the west column and the west edge of the east one.
  set middle [expr {[$die xMax] / $dbu / 2.0}]
  set west_edge ""
  set east_edge ""
  set band_top ""
  set band_bottom ""
  foreach partition $partitions {
    lassign $partition name x0 y0 x1 y1
    set band_top [expr {$band_top eq "" ? $y0 : min($band_top, $y0)}]
    set band_bottom [expr {$band_bottom eq "" ? $y1 : max($band_bottom, $y1)}]
    if {$x1 <= $middle} {
      set west_edge [expr {$west_edge eq "" ? $x1 : max($west_edge, $x1)}]
    } else {
      set east_edge [expr {$east_edge eq "" ? $x0 : min($east_edge, $x0)}]
    }
  }
  if {$west_edge eq "" || $east_edge eq ""} {
    error "floorplan regions: partitions do not stand in two columns"
  }
  set floorplan_regions [dict create partitions $partitions macros $macros west $west_edge \
    east $east_edge band_top $band_top band_bottom $band_bottom \
    die_width [expr {[$die xMax] / $dbu}] die_height [expr {[$die yMax] / $dbu}]]
  return $floorplan_regions
}

proc region_of {x y} {
  global floorplan_regions
  dict with floorplan_regions {}
  foreach partition $partitions {
    lassign $partition name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return "over a partition"
    }
  }
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return "over a macro"
    }
  }
  if {$y < $band_top} {
    if {$x >= $west && $x <= $east} {
      return "south band under the spine"
    }
    return "south band beside the spine"
  }
  if {$y > $band_bottom} {
    return "north band"
  }
  if {$x >= $west && $x <= $east} {
    set row 0
    foreach y0_row [lsort -unique -real -decreasing [lmap partition $partitions {lindex $partition 2}]] {
      set y1_row [lindex [lsearch -inline -exact -real -index 2 $partitions $y0_row] 4]
      if {$y >= $y0_row && $y <= $y1_row} {
        return "spine beside row $row"
      }
      incr row
    }
    return "spine in a row channel"
  }
  return "side strip or row channel"
}
