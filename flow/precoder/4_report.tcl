source flow/common/setup.tcl
source flow/precoder/settings.tcl

# One corner per session (REPORT_CORNER is SS, TT or FF)
set corner $::env(REPORT_CORNER)
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "4_4_mirror"}]

read_db [stage_path $design $stage]
read_top_libraries $corner
set ::clock_tree_built 1
read_constraints $design func
set_parasitics_estimate
set_clock_wire_estimate
set_propagated_clock [all_clocks]
if {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report build/$design/reports/cts_${stage}_$corner.txt
file delete $report
proc record {line} {
  global report
  set channel [open $report a]
  puts $channel $line
  close $channel
  puts $line
}

# INSERTION DELAY AND SKEW
# Late rising arrivals at the top's registers, and at each partition's port registers as its
# clock pin's arrival plus the insertion delay in its view. Clock gates are left out: their
# clock pins lead their registers by design. Lockup latches, which pass data in the shift mode
# only, are counted apart.
set insertion [partition_insertion $corner]
set arrivals {}
set latch_arrivals {}
set slew_worst 0.0
set slew_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin [get_full_name $pin]
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[$master getName] eq $partition_master} {
    record [format "partition %s: clock pin %.1f ps, port registers %.1f ps" [$inst getName] $arrival \
      [expr {$arrival + $insertion}]]
    lappend arrivals [expr {$arrival + $insertion}]
  } elseif {[$master isBlock]} {
    record [format "macro clock %s: %.1f ps" [get_full_name $pin] $arrival]
  } elseif {[string match DLL* [$master getName]]} {
    lappend latch_arrivals $arrival
  } elseif {![string match ICG* [$master getName]]} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + $arrival}]
}
record [format "partition insertion delay in the %s view: %.1f ps" $corner $insertion]
record [format "registers %d: insertion min %.1f, mean %.1f, max %.1f ps, skew %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
if {[llength $latch_arrivals]} {
  set latch_arrivals [lsort -real $latch_arrivals]
  record [format "lockup latches %d: clock from %.1f to %.1f ps" [llength $latch_arrivals] \
    [lindex $latch_arrivals 0] [lindex $latch_arrivals end]]
}
record [format "mean register arrival (port budgets) %.1f ps" [mean_clock_arrival core_clk]]
record [format "worst clock-pin slew %.1f ps at %s" $slew_worst $slew_pin]

# TIMING
# Functional mode with scan_en held low, as sign-off reads it
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_tns -min -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 10 -format end -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 10 -format end -digits 1}
