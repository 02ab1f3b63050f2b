# SCAN WIRING IN THE FUNCTIONAL MODE
# With scan_en low, the scan wiring that the flow adds must change no register's next state:
# every scan flop (SDFH, whose next state is D's while SE is low, by its Liberty function) takes
# SE from the scan_en port through buffers alone; the scan_en port's nets reach only buffers, the
# scan flops' SE pins, the clock gates' test enables (ICG SE, which only holds a gate open while
# scan_en is high) and the partitions' scan_en pins; and each scan_in port's nets reach, through buffers,
# only scan inputs: SI pins, lockup latches' D pins and the partitions' scan_in pins, as do the
# lockup latches' outputs and the partitions' scan_out pins. So the scan_in ports and every SI pin
# are cut off from the functional logic while scan_en is low.
# SCAN_INERT_DATABASE names the database; SCAN_INERT_PERTURB spoils a copy in memory (se: one
# scan flop's SE moved to a functional net; si: one scan_in net also drives a functional pin).
set database $::env(SCAN_INERT_DATABASE)
set perturb [expr {[info exists ::env(SCAN_INERT_PERTURB)] ? $::env(SCAN_INERT_PERTURB) : ""}]
read_db $database
set block [ord::get_db_block]
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  fail "no scan flop in $database"
}

# PERTURBATIONS
if {$perturb eq "se"} {
  set victim [lindex $scan_flops 0]
  set functional [[$victim findITerm D] getNet]
  [$victim findITerm SE] disconnect
  [$victim findITerm SE] connect $functional
  puts "PERTURB se: [$victim getName]/SE moved to [$functional getName]"
} elseif {$perturb eq "si"} {
  set victim [lindex $scan_flops end]
  set net [[$block findBTerm "scan_in\[0\]"] getNet]
  [$victim findITerm D] disconnect
  [$victim findITerm D] connect $net
  puts "PERTURB si: [$victim getName]/D moved to [$net getName]"
} elseif {$perturb ne ""} {
  error "unknown perturbation $perturb"
}

# The input pins other than buffers' that a port's net (or a net) reaches through buffers
proc reach {bterm_name} {
  global block
  set bterm [$block findBTerm $bterm_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  return [reach_net [$bterm getNet]]
}

proc reach_net {start} {
  set sinks {}
  set pending [list $start]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks]
}

# SCAN ENABLE
set reached [reach scan_en]
if {$reached eq ""} {
  fail "no scan_en port with a net"
  set reached [list {}]
}
set enabled {}
set others 0
set gates 0
foreach iterm [lindex $reached 0] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
    dict set enabled [$inst getName] 1
  } elseif {$pin eq "SE" && [string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  } elseif {$pin eq "scan_en" && [[$inst getMaster] isBlock]} {
    incr others
  } else {
    fail "scan_en reaches [$inst getName]/$pin, not a scan enable"
  }
}
set missing 0
foreach inst $scan_flops {
  if {![dict exists $enabled [$inst getName]]} {
    if {$missing < 5} {
      fail "[$inst getName]/SE is not driven from scan_en through buffers"
    }
    incr missing
  }
}
if {$missing > 5} {
  fail "[expr {$missing - 5}] more scan flops as above"
}
puts [format "scan_en: %d of %d scan flops, %d clock gates and %d partition pins, through buffers alone" \
  [dict size $enabled] [llength $scan_flops] $gates $others]

# SCAN INPUTS
# Pins that only scan data may reach: scan flops' SI, lockup latches' D, partitions' scan_in
proc scan_sink {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set master [[$inst getMaster] getName]
  return [expr {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])
    || ([[$inst getMaster] isBlock] && [string match "scan_in*" $pin])}]
}

proc check_scan_net {label reached} {
  set names {}
  foreach iterm [lindex $reached 0] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[scan_sink $iterm]} {
      lappend names $name
    } else {
      fail "$label reaches $name, not a scan input"
    }
  }
  return $names
}

set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chains
  set reached [reach "scan_in\[$chain\]"]
  if {$reached eq ""} {
    fail "scan_in\[$chain\] has no net"
    continue
  }
  set names [check_scan_net "scan_in\[$chain\]" $reached]
  if {[llength $names] == 0} {
    fail "scan_in\[$chain\] reaches no scan input"
  }
  puts "scan_in\[$chain\] reaches [join $names {, }]"
}
if {$chains == 0} {
  fail "no scan_in port"
}

# Nets that only the scan chains made: the lockup latches' outputs and the partitions' scan_out
set latches 0
set partition_outputs 0
foreach inst [$block getInsts] {
  if {[string match scan_lockup* [$inst getName]]} {
    incr latches
    check_scan_net "[$inst getName]/Q" [reach_net [[$inst findITerm Q] getNet]]
  } elseif {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match "scan_out*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        incr partition_outputs
        check_scan_net "[$inst getName]/[[$iterm getMTerm] getName]" [reach_net [$iterm getNet]]
      }
    }
  }
}
puts "lockup latches: $latches, partition scan outputs: $partition_outputs, each reaching scan inputs alone"

if {[llength $failures]} {
  puts "SCAN INERT FAIL: $database, [llength $failures] failing items"
  exit 1
}
puts "SCAN INERT PASS: $database, [llength $scan_flops] scan flops, $chains scan inputs"
