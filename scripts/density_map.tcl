# PLACEMENT DENSITY MAP
# Cell area over free area in bins of DENSITY_BIN um (default 5) across the south band of the
# top, written as a PPM picture (DENSITY_PICTURE), dark blue empty to red full, with macros grey.
# Prints the count of bins in each tenth and those over 85%.
read_db $::env(DENSITY_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round([expr {[info exists ::env(DENSITY_BIN)] ? $::env(DENSITY_BIN) : 5.0}] * $dbu)}]
set core [$block getCoreArea]
set band_top [[[$block findInst u_beam6] getBBox] yMin]
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set rows [expr {($band_top - [$core yMin] + $bin - 1) / $bin}]

# AREA PER BIN
array set cells {}
array set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $band_top} {
    continue
  }
  set first_column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
  set last_column [expr {min($columns - 1, ([$box xMax] - [$core xMin] - 1) / $bin)}]
  set first_row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
  set last_row [expr {min($rows - 1, ([$box yMax] - [$core yMin] - 1) / $bin)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set x0 [expr {[$core xMin] + $column * $bin}]
      set y0 [expr {[$core yMin] + $row * $bin}]
      set width [expr {min($x0 + $bin, [$box xMax]) - max($x0, [$box xMin])}]
      set height [expr {min($y0 + $bin, [$box yMax]) - max($y0, [$box yMin])}]
      set area [expr {double($width) * $height}]
      if {[$master isBlock]} {
        set blocked($column,$row) [expr {[info exists blocked($column,$row)] ? $blocked($column,$row) + $area : $area}]
      } else {
        set cells($column,$row) [expr {[info exists cells($column,$row)] ? $cells($column,$row) + $area : $area}]
      }
    }
  }
}

# PICTURE
set scale 8
set full [expr {double($bin) * $bin}]
set picture [open $::env(DENSITY_PICTURE) w]
puts $picture "P3\n[expr {$columns * $scale}] [expr {$rows * $scale}]\n255"
array set tenths {}
set hot 0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    set free [expr {$full - ([info exists blocked($column,$row)] ? $blocked($column,$row) : 0.0)}]
    if {$free < 0.3 * $full} {
      set colour {128 128 128}
    } else {
      set density [expr {min(1.0, ([info exists cells($column,$row)] ? $cells($column,$row) : 0.0) / $free)}]
      set tenth [expr {min(9, int($density * 10))}]
      set tenths($tenth) [expr {[info exists tenths($tenth)] ? $tenths($tenth) + 1 : 1}]
      if {$density > 0.85} {
        incr hot
      }
      set colour [list [expr {round(255 * $density)}] [expr {round(80 * (1 - abs(2 * $density - 1)))}] [expr {round(160 * (1 - $density))}]]
    }
    for {set repeat 0} {$repeat < $scale} {incr repeat} {
      lappend line {*}$colour
    }
  }
  for {set repeat 0} {$repeat < $scale} {incr repeat} {
    puts $picture $line
  }
}
close $picture
foreach tenth [lsort -integer [array names tenths]] {
  puts [format "density %d-%d%%: %d bins" [expr {$tenth * 10}] [expr {$tenth * 10 + 10}] $tenths($tenth)]
}
puts "bins over 85%: $hot"
