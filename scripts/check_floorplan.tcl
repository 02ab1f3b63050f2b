source flow/common/scan.tcl
source flow/beam_partition/settings.tcl

# TARGETS
# Floorplan and scan targets of the partition, as the plan states them
set target_utilization 0.56
set utilization_tolerance 0.005
set aspect_range {1.5 2.0}
set target_chains 4
set target_layers {M1 M6}
set target_pin_layers {M4 M6}
set site 0.054
set row 0.27
set target_corners {
  u_coeff_e0 west north
  u_coeff_o0 west south
  u_coeff_e1 east north
  u_coeff_o1 east south
}

# CHECK_STAGE floorplan reads the floorplan and checks utilization as floorplanned; placed reads
# the placed database and checks the scan chains. CHECK_PERTURB spoils the loaded copy or the
# settings in one way, to show that its check fails.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set perturb [expr {[info exists ::env(CHECK_PERTURB)] ? $::env(CHECK_PERTURB) : ""}]
set database [dict get {floorplan 2_1_floorplan placed 3_4_place} $stage]
read_db build/$design/$database.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $macro_master ? $inst : [continue]}
}]

proc macro_named {pattern} {
  global macros
  foreach inst $macros {
    if {[string match *$pattern* [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc on_grid {value pitch} {
  global dbu
  return [expr {$value % round($pitch * $dbu) == 0}]
}

# PERTURBATIONS
switch $perturb {
  "" {}
  utilization {
    set utilization 0.60
  }
  outline {
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10}] [$die yMax]]
    set die [$block getDieArea]
  }
  aspect {
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 2 * [$die dy]}]]
    set die [$block getDieArea]
  }
  keepout {
    set box [[macro_named u_coeff_e0] getBBox]
    odb::dbRow_create $block probe_row [[lindex [$block getRows] 0] getSite] \
      [$box xMax] [expr {[$box yMin] - round($row * $dbu)}] R0 HORIZONTAL 10 [expr {round($site * $dbu)}]
  }
  pins {
    place_pin -pin_name sym_valid -layer M5 -location [list 10 [microns [$die yMax]]] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
  orientation {
    set inst [macro_named u_coeff_o0]
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setOrient R0
    $inst setLocation $x $y
  }
  corner {
    set inst [macro_named u_coeff_o1]
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMin] + 1000}]
  }
  chains {
    set flop [lindex [lmap inst [$block getInsts] {
      expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
    }] 0]
    [$flop findITerm SI] disconnect
  }
  layers {
    set max_routing_layer M7
  }
  default {
    error "unknown perturbation $perturb"
  }
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# UTILIZATION
# (cells + macros) / core area as floorplanned, taps and endcaps left out
if {$stage eq "floorplan"} {
  if {$utilization != $target_utilization} {
    fail "flow utilization $utilization, target $target_utilization"
  }
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set measured [expr {$area / ([$core dx] * double([$core dy]))}]
  if {abs($measured - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.4f, target %.2f" $measured $target_utilization]
  }
}

# OUTLINE
# Die and core on whole sites and rows, aspect from the long vertical edge
foreach {name box} [list die $die core $core] {
  foreach {value pitch} [list [$box xMin] $site [$box dx] $site [$box yMin] $row [$box dy] $row] {
    if {![on_grid $value $pitch]} {
      fail "$name outline [microns $value] um is off the $pitch um grid"
    }
  }
}
set aspect [expr {[$die dy] / double([$die dx])}]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail [format "aspect %.3f outside %s" $aspect $aspect_range]
}

# MACROS
# One in each corner, flush with the core, pins facing the logic between them
foreach {pattern horizontal vertical} $target_corners {
  set inst [macro_named $pattern]
  set box [$inst getBBox]
  set x_edge [expr {$horizontal eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  set y_edge [expr {$vertical eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
  if {$x_edge != 0 || $y_edge != 0} {
    fail "[$inst getName] is not flush with the $vertical $horizontal corner of the core"
  }

  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr pins
  }
  set pin_x [expr {$pin_x / $pins}]
  set facing [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? "west" : "east"}]
  set logic [expr {$horizontal eq "west" ? "east" : "west"}]
  if {$facing ne $logic} {
    fail "[$inst getName] ([$inst getOrient]) has its pins facing $facing, away from the logic"
  }
}

# KEEP-OUTS
# No row within a halo of each macro, and the halo is not zero
if {$macro_halo_x <= 0 || $macro_halo_y <= 0} {
  fail "macro halo $macro_halo_x x $macro_halo_y um"
}
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach row_object [$block getRows] {
    set row_box [$row_object getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax]
        && [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
      fail "row [$row_object getName] enters the keep-out of [$inst getName]"
    }
  }
}

# PINS
# Every signal pin on the east edge, on M4 or M6, between the east macros, the clock at the middle
set east_low [[[macro_named u_coeff_o1] getBBox] yMax]
set east_high [[[macro_named u_coeff_e1] getBBox] yMin]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMax] != [$die xMax]} {
        fail "pin $name is not on the east edge"
      }
      if {$layer ni $target_pin_layers} {
        fail "pin $name is on $layer"
      }
      if {[$box yMin] < $east_low || [$box yMax] > $east_high} {
        fail "pin $name lies beside a macro"
      }
      if {$name eq $clock_pin && abs(([$box yMin] + [$box yMax]) / 2 - $middle) > round($pin_slot * $dbu)} {
        fail "clock pin is [microns [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]] um off the middle"
      }
    }
  }
}

# ROUTING LAYERS
# The flow routes within M1 to M6, and nothing of the partition lies above M6
set top_level [[[[ord::get_db] getTech] findLayer [lindex $target_layers 1]] getRoutingLevel]
if {$max_routing_layer ne [lindex $target_layers 1]} {
  fail "flow routes up to $max_routing_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# SCAN CHAINS
# Every scan flop on one of the chains, from scan_in[k] to scan_out[k]
if {$stage eq "placed"} {
  if {$scan_chains != $target_chains} {
    fail "flow stitches $scan_chains chains, target $target_chains"
  }
  set lengths [scan_trace $block]
  set flops [llength [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]]
  if {[llength $lengths] != $target_chains || -1 in $lengths} {
    fail "chains trace as $lengths"
  } elseif {[tcl::mathop::+ {*}$lengths] != $flops} {
    fail "chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flops"
  }
  set plain [llength [lmap inst [$block getInsts] {
    expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]]
  if {$plain} {
    fail "$plain flops without scan"
  }
}

# VERDICT
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  error "floorplan check ($stage): [llength $failures] failures"
}
puts "floorplan check ($stage): clean"
