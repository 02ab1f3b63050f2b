# CONSTRAINTS
# Each check returns its failures, none when clean. Every name in the constraints must match an object: OpenSTA only warns, so its warnings
# from reading them count as failures. Every endpoint must be constrained.
proc check_constraints {design mode {extra {}}} {
  set failures {}
  tee -variable warnings -quiet "read_constraints $design $mode"
  foreach file $extra {
    tee -variable more -quiet "read_sdc $file"
    append warnings $more
  }
  foreach line [split $warnings "\n"] {
    if {[string match {*WARNING STA-*} $line]} {
      lappend failures "$mode: $line"
    }
  }

  tee -variable setup -quiet {check_setup -verbose}
  if {[string trim $setup] ne ""} {
    lappend failures "$mode: [lindex [split [string trim $setup] "\n"] 0]"
  }
  return $failures
}

# MACROS
# Each macro lies inside the core, on the manufacturing grid, and apart from every other.
proc check_macros {block} {
  set failures {}
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
  }]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "$name overlaps [$other getName]"
      }
    }
  }
  return $failures
}

# SUPPLIES
# Every supply pin of every instance is on its supply net, and each net's grid is connected.
proc check_supplies {block} {
  set failures {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "$net grid: $message"
    }
  }
  return $failures
}

proc report_failures {title failures} {
  if {[llength $failures]} {
    puts "$title: [llength $failures] failures"
    foreach failure [lrange $failures 0 19] {
      puts "  $failure"
    }
    return 1
  }
  puts "$title: clean"
  return 0
}
