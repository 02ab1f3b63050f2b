# CLOCK LEAVES
# Shared by the clock tree stage and the post-route ECO

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc under_clock_gate {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# The clock net of the scan flop nearest to an instance that no clock gate drives
proc nearest_ungated_leaf {block inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set net [[$other findITerm CLK] getNet]
    if {![under_clock_gate $net]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated clock leaf for [$inst getName]"
  }
  return $best
}
