source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 5_3_eco]
set block [ord::get_db_block]

# TIMING
# Functional mode as the final report reads it, on the ECO's extracted parasitics
read_top_corner_libraries {SS FF}
set ::clock_tree_built 1
read_constraints $design func
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner build/$design/5_3_eco.spef
}
puts "Extracted, before the swap"
report_corner_timing {SS FF}

# THRESHOLD SWAP
# The ECO's repair times the nets that it changes by their placement estimate, and the routed
# result can come out a few ps short of it (run 18: +6.6 ps estimated, +0.4 ps extracted at
# SS). A cell on a path with less than vt_margin of setup slack at SS takes the master of the
# same cell one threshold lower (regular to low, low to super-low), which has the same outline
# and pins, so that no wire changes. A swap that costs hold below hold_floor at either corner
# is undone.
set vt_margin 10.0
set hold_floor 5.0
set vt_rounds 4

proc same_outline {master other} {
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set twin [$other findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set twin_boxes {}
    foreach mpin [$twin getMPins] {
      foreach box [$mpin getGeometry] {
        lappend twin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $boxes] ne [lsort $twin_boxes]} {
      return 0
    }
  }
  return 1
}

proc worst_hold {} {
  return [expr {min([sta::worst_slack -scene SS -min], [sta::worst_slack -scene FF -min])}]
}

set lower {R L L SL}
set db [ord::get_db]
set swapped {}
set hold_start [worst_hold]
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -scenes SS -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $vt_margin] {
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      set slash [string last / $pin_name]
      if {$slash < 0} {
        continue
      }
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || $inst in $candidates || [dict exists $swapped [$inst getName]]} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
        set other [$db findMaster $stem[dict get $lower $flavour]]
        if {$other ne "NULL" && [same_outline [$inst getMaster] $other]} {
          lappend candidates $inst
        }
      }
    }
  }
  if {![llength $candidates]} {
    break
  }

  set undone 0
  foreach inst $candidates {
    set master [$inst getMaster]
    regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour
    $inst swapMaster [$db findMaster $stem[dict get $lower $flavour]]
    if {[worst_hold] < min($hold_floor, $hold_start)} {
      $inst swapMaster $master
      incr undone
    } else {
      dict set swapped [$inst getName] [$master getName]
    }
  }
  puts [format "Round %d: %d cells on paths under %.0f ps, %d swapped, %d undone for hold" \
    $round [llength $candidates] $vt_margin [expr {[llength $candidates] - $undone}] $undone]
  report_corner_timing {SS FF}
}
puts "Cells swapped to a lower threshold: [dict size $swapped]"
dict for {name master} $swapped {
  puts "  $name: $master"
}

write_db [stage_path $design 5_4_vt]
