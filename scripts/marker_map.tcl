# DETAILED-ROUTE MARKER MAP
# Reads a top database (MARKER_DATABASE) and the detailed route's marker reports of successive
# passes (MARKER_REPORTS, a list in pass order, as written by detailed_route
# -drc_report_iter_step 1), and writes a PPM picture (MARKER_PICTURE) of the die at
# MARKER_SCALE um a pixel (default 0.5): partitions light grey, macros dark grey, the top's
# cells as pale dots, and each marker as a square whose colour gives the last pass that still
# had a marker there (yellow the first pass only, orange up to the second, red to the third or
# later). It prints, for each pass, the markers by region of the floorplan, and for the bins of
# MARKER_BIN um (default 10) that hold the most markers of the last pass: their markers by type
# and layer, and the top's cells and units there.
read_db $::env(MARKER_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scale [expr {[info exists ::env(MARKER_SCALE)] ? $::env(MARKER_SCALE) : 0.5}]
set bin [expr {[info exists ::env(MARKER_BIN)] ? $::env(MARKER_BIN) : 10.0}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set columns [expr {int(ceil($die_width / $scale))}]
set rows [expr {int(ceil($die_height / $scale))}]

# FLOORPLAN REGIONS
source scripts/floorplan_regions.tcl
set regions [load_floorplan_regions $block]
dict with regions {}

# MARKERS
# A report gives each marker as a type line, a sources line and a box line
# 'bbox = ( x0, y0 ) - ( x1, y1 ) on Layer L'. A line of any other form stops the map.
set reports $::env(MARKER_REPORTS)
if {[llength $reports] == 0} {
  error "marker map: MARKER_REPORTS is empty"
}
set last_pass [expr {[llength $reports] - 1}]
array set last_seen {}
array set last_bins {}
set pass 0
foreach report $reports {
  if {![file exists $report]} {
    error "marker map: no report $report"
  }
  set channel [open $report r]
  set type ""
  array unset by_region
  set count 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      continue
    }
    if {[regexp {^(srcs|congestion information|comment):} $line]} {
      continue
    }
    if {![regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
      error "marker map: unparsed line in $report: $line"
    }
    incr count
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set region [region_of $x $y]
    set by_region($region) [expr {[info exists by_region($region)] ? $by_region($region) + 1 : 1}]
    set column [expr {min($columns - 1, max(0, int($x / $scale)))}]
    set row [expr {min($rows - 1, max(0, int($y / $scale)))}]
    set last_seen($column,$row) $pass
    if {$pass == $last_pass} {
      set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
      lappend last_bins($key) [list $type $layer]
    }
  }
  close $channel
  set label [expr {[regexp -- {-([0-9]+)\.rpt$} $report -> number] ? $number : $pass}]
  puts "report $report (pass $label): $count markers"
  foreach region [lsort [array names by_region]] {
    puts [format "  %-34s %6d" $region $by_region($region)]
  }
  incr pass
}

# HOT BINS OF THE LAST PASS
set ranked {}
foreach key [array names last_bins] {
  lappend ranked [list $key [llength $last_bins($key)]]
}
set ranked [lsort -integer -decreasing -index 1 $ranked]
set shown [expr {[info exists ::env(MARKER_HOT_BINS)] ? $::env(MARKER_HOT_BINS) : 8}]
array set unit_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {int([$box xMin] / $dbu / $bin)}],[expr {int([$box yMin] / $dbu / $bin)}]
  set unit [lindex [split [$inst getName] /] 0]
  if {![regexp {^u_} $unit]} {
    set unit "(top level)"
  }
  lappend unit_cells($key) $unit
}
foreach entry [lrange $ranked 0 [expr {$shown - 1}]] {
  lassign $entry key count
  lassign [split $key ,] column row
  set x0 [expr {$column * $bin}]
  set y0 [expr {$row * $bin}]
  puts [format "bin x %.0f-%.0f, y %.0f-%.0f um (%s): %d markers in the last pass" $x0 [expr {$x0 + $bin}] $y0 [expr {$y0 + $bin}] [region_of [expr {$x0 + $bin / 2}] [expr {$y0 + $bin / 2}]] $count]
  array unset kinds
  foreach marker $last_bins($key) {
    set kinds($marker) [expr {[info exists kinds($marker)] ? $kinds($marker) + 1 : 1}]
  }
  foreach kind [lsort [array names kinds]] {
    puts [format "    %-16s %-4s %4d" [lindex $kind 0] [lindex $kind 1] $kinds($kind)]
  }
  array unset units
  if {[info exists unit_cells($key)]} {
    foreach unit $unit_cells($key) {
      set units($unit) [expr {[info exists units($unit)] ? $units($unit) + 1 : 1}]
    }
  }
  set listing {}
  foreach unit [lsort [array names units]] {
    lappend listing "$unit $units($unit)"
  }
  puts "    cells: [expr {[llength $listing] ? [join $listing {, }] : {none}}]"
}

# PICTURE
set colours {{240 200 0} {240 120 0} {200 0 0}}
set picture [open $::env(MARKER_PICTURE) w]
puts $picture "P3\n$columns $rows\n255"
array set cell_pixels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cell_pixels([expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $scale)}],[expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $scale)}]) 1
}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  set y [expr {($row + 0.5) * $scale}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {($column + 0.5) * $scale}]
    set colour {255 255 255}
    foreach partition $partitions {
      lassign $partition name x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set colour {215 215 215}
      }
    }
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set colour {120 120 120}
      }
    }
    if {$colour eq {255 255 255} && [info exists cell_pixels($column,$row)]} {
      set colour {170 200 230}
    }
    set seen -1
    foreach {dc dr} {0 0 -1 0 1 0 0 -1 0 1} {
      set neighbour [expr {$column + $dc}],[expr {$row + $dr}]
      if {[info exists last_seen($neighbour)]} {
        set seen [expr {max($seen, $last_seen($neighbour))}]
      }
    }
    if {$seen >= 0} {
      set colour [lindex $colours [expr {min(2, $seen)}]]
    }
    lappend line {*}$colour
  }
  puts $picture $line
}
close $picture
