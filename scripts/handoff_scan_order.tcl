source flow/common/scan.tcl

# SCAN ORDER
# Each chain from scan_in[k] to scan_out[k] in shift order, one cell a line. A flop shifts from
# SI to QN and so inverts; a lockup latch passes D to Q; a hardened block's chain j is listed as
# one line and is given in that block's own file. Buffers are left out.
read_db $::env(HANDOFF_SOURCE)/6_final.odb
set block [ord::get_db_block]
set limit [llength [$block getInsts]]
set channel [open $::env(HANDOFF_OUTPUT) w]
puts $channel "# [$block getName]: scan chains in shift order, from scan_in\[k\] to scan_out\[k\]"
puts $channel "# flop NAME inverts (SI to QN); latch NAME passes D to Q; block NAME scan_in\[j\] to scan_out\[j\]"
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set lines {}
  set flops 0
  set ended 0
  while {[llength $lines] <= $limit} {
    set found ""
    set pending [list $net]
    while {[llength $pending] && $found eq ""} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [$inst getMaster]
        if {$pin eq "SI"} {
          set found [list flop $inst QN]
        } elseif {$pin eq "D" && [string match DLL* [$master getName]]} {
          set found [list latch $inst Q]
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          set found [list block $inst "scan_out\[$index\]" $index]
        } elseif {$pin eq "A" && [string match BUF* [$master getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$found eq ""} {
      break
    }
    lassign $found kind inst output index
    set name [string map {\\ ""} [$inst getName]]
    if {$kind eq "flop"} {
      lappend lines "flop $name"
      incr flops
    } elseif {$kind eq "latch"} {
      lappend lines "latch $name"
    } else {
      lappend lines "block $name scan_in\[$index\] to scan_out\[$index\]"
    }
    set net [[$inst findITerm $output] getNet]
  }
  if {!$ended} {
    close $channel
    error "chain $chain does not reach scan_out\[$chain\]"
  }
  puts $channel "chain $chain: $flops flops of [$block getName], [llength $lines] cells"
  foreach line $lines {
    puts $channel "  $line"
  }
}
close $channel
puts "scan order written to $::env(HANDOFF_OUTPUT)"
