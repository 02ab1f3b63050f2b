source flow/common/setup.tcl
source flow/beam_partition/settings.tcl
source flow/beam_partition/corners.tcl

# One corner per session (REPORT_CORNER is SS, TT or FF)
set corner $::env(REPORT_CORNER)

read_db [stage_path $design 4_2_repair]
read_libraries $corner
set ::clock_tree_built 1
read_constraints $design func
set_parasitics_estimate
set_clock_wire_estimate
estimate_parasitics -placement

set report build/$design/reports/cts_$corner.txt
file delete $report
proc record {line} {
  global report
  set channel [open $report a]
  puts $channel $line
  close $channel
  puts $line
}

# INSERTION DELAY AND SKEW
# Latencies of the registers' clock pins, late and rising, and the worst clock-pin slew of
# registers and macros
set arrivals {}
set slew_worst 0.0
foreach pin [sta::all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin [get_full_name $pin]
  }
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    record [format "macro clock %s: %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  } else {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + $arrival}]
}
record [format "registers %d: insertion min %.1f, mean %.1f, max %.1f ps, spread %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
record [format "mean register arrival (port budgets) %.1f ps" [mean_clock_arrival core_clk]]
record [format "worst clock-pin slew %.1f ps at %s" $slew_worst $slew_pin]

# TIMING
# Functional mode with scan_en held low, as sign-off reads it
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_tns -min -digits 1}
