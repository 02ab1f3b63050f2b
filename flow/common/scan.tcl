# SCAN FLOPS
# scan_replace crashes on asap7, so we swap by odb. Each DFFHQNxN becomes SDFHxN of the same
# flavour under the same name, with D, CLK and QN on their nets and SE on the scan enable.
# SI stays open until the chains are stitched after global placement.
proc scan_swap_flops {block scan_enable} {
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $name"
    }

    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set module [$inst getModule]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $scan_inst
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

# CHAINS
# The scan flops are cut into equal chains by height, and each chain runs in strips of the given
# height, west to east and back, from the north. Chain k runs from scan_in[k] to scan_out[k]
# through a buffer at each pin, like every other port. The flops' QN outputs make each chain
# inverting from stage to stage. Where starts gives a net for chain k, the chain begins there
# instead of at scan_in[k]. Where band names a procedure, which gives each flop's band of the
# clock tree as a number counted from the north, the strips of each band are taken in turn, so
# that a chain passes from one band into the next once at most. Flops listed in exclude are left
# out, for the caller to place on the chains.
proc scan_stitch {block chains strip_height buffer {starts {}} {band ""} {exclude {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]] && $inst ni $exclude} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set count [llength $flops]
  set strip [expr {round($strip_height * $dbu)}]

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set ordered {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set row [expr {-($y / $strip)}]
      if {$band ne ""} {
        set row [expr {[$band $inst] * 1000000 + $row}]
      }
      lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    # lsort is stable, so x order holds within each strip
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 2 $ordered]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan ports for chain $chain"
    }
    if {[dict exists $starts $chain]} {
      set net [dict get $starts $chain]
    } else {
      set net [scan_port_buffer $block $scan_in [scan_port_net $block $scan_in] $buffer input]
    }
    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    scan_release_port $block $scan_out
    scan_port_buffer $block $scan_out $net $buffer output
    lappend lengths [llength $ordered]
  }
  return $lengths
}

proc scan_port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# A buffer beside the port's pin. An input buffer returns the net that it drives; an output
# buffer takes the given net and drives the port. Legalisation moves it onto a row.
proc scan_port_buffer {block bterm net buffer direction} {
  set master [[ord::get_db] findMaster $buffer]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $buffered
  if {$direction eq "output"} {
    $bterm connect $buffered
  }

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min([$pin xMin], [$core xMax] - [$master getWidth])}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $buffered
}

# The RTL ties each scan output low. Its tie cell goes once it drives nothing else.
proc scan_release_port {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect

  # Synthesis can name the shared tie net after this port, and a netlist written with the port
  # released would then read the tie's other loads as driven by the chain's output.
  if {[$net getName] eq [$bterm getName]} {
    $net rename "[string map {[ _ ] {}} [$bterm getName]]_tie"
  }
  if {[llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
    }
  }
}

# Chain lengths traced from scan_in[k] through SI and QN to scan_out[k]; -1 for a broken chain.
# The trace passes through buffers, which port buffering and repair put on the chain's nets,
# through lockup latches from D to Q, and through a hardened block from its scan_in[j] to its
# scan_out[j]. Only flops of this level are counted.
proc scan_trace {block} {
  set lengths {}
  set limit [llength [$block getInsts]]
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end "scan_out\[$chain\]"
    while {$length <= $limit} {
      lassign [scan_reach $net] ports next
      if {$end in $ports} {
        break
      }
      if {[llength $next] != 1} {
        set length -1
        break
      }
      incr length
      set net [[[lindex $next 0] findITerm QN] getNet]
    }
    if {$length > $limit} {
      set length -1
    }
    lappend lengths $length
  }
  return $lengths
}

# Ports and scan flops (by their SI pins) that a net reaches through buffers
proc scan_reach {net} {
  set ports {}
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {$pin eq "SI"} {
        lappend flops $inst
      } elseif {$pin eq "A" && [string match BUF* [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {$pin eq "D" && [string match DLL* [$master getName]]} {
        lappend pending [[$inst findITerm Q] getNet]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend pending [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
  return [list $ports $flops]
}

# LOCKUP LATCHES
# A latch that is open while the clock is low, put between net and the scan input si (an ITerm):
# what the launching flop sends at a rising edge is held until the next falling edge, so a
# later clock at the capturing flop cannot take it a cycle early. The latch stands at (x, y)
# in microns and is clocked by the clock net. Returns the latch.
proc scan_lockup {block name master clock_net net si x y} {
  set dbu [$block getDbUnitsPerMicron]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $output
  if {$si ne ""} {
    $si disconnect
    $si connect $output
  }
  $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $latch setPlacementStatus PLACED
  return $latch
}
