# Probe of the top's RTL comparison, not a check: a copy of a top database in which the scan
# input of each chain head, the first scan flop that the scan_in[k] port reaches through its
# buffers, is moved from the port's buffered net to the head's own QN. Only SI pins change, and
# scan_en = 0 switches them off. PROBE_SOURCE names the database, PROBE_OUT the copy, and
# PROBE_HEADS the heads to move, each by a part of its instance name that names it alone (all
# when empty). PROBE_KEEP inverts the list:
# every head but those named is moved.
source flow/common/scan.tcl

foreach name {PROBE_SOURCE PROBE_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set wanted [expr {[info exists ::env(PROBE_HEADS)] ? $::env(PROBE_HEADS) : ""}]
set keep [expr {[info exists ::env(PROBE_KEEP)] && $::env(PROBE_KEEP) eq "1"}]

read_db $::env(PROBE_SOURCE)
set block [ord::get_db_block]
set found {}
set matches {}
set moved 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  lassign [scan_reach [[$block findBTerm "scan_in\[$chain\]"] getNet]] ports flops
  if {[llength $flops] != 1} {
    error "scan_in\[$chain\] reaches [llength $flops] scan inputs, not one head"
  }
  set head [lindex $flops 0]
  set name [$head getName]
  lappend found $name
  set listed [expr {$wanted eq ""}]
  foreach part $wanted {
    if {[string first $part [string map {\\ ""} $name]] >= 0} {
      set listed 1
      dict incr matches $part
    }
  }
  if {$keep} {
    set listed [expr {!$listed}]
  }
  if {!$listed} {
    puts "PROBE chain $chain head $name kept on the port"
    continue
  }
  set output [[$head findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "head $name has no QN net"
  }
  set si [$head findITerm SI]
  $si disconnect
  $si connect $output
  puts "PROBE chain $chain head $name scan input moved to [$output getName]"
  incr moved
}
foreach part $wanted {
  if {![dict exists $matches $part] || [dict get $matches $part] != 1} {
    error "$part does not name one chain head"
  }
}
write_db $::env(PROBE_OUT)
puts "PROBE moved $moved of [llength $found] heads"
