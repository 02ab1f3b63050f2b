source flow/common/setup.tcl
source flow/beam_partition/settings.tcl

# One corner per session (ABSTRACT_CORNER is SS, TT or FF). With several corners loaded, the
# fast view took the slow clock-to-output and hid hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "3_4_place"}]

read_db [stage_path $design $source]
read_libraries $corner

# CONSTRAINTS
# The views take the functional clock alone. write_timing_model counts a port's driving cell
# into every arc, and the top applies its own uncertainty and derates, so none of these is read.
read_sdc constraints/$design.func.sdc
unset_clock_uncertainty -setup -hold [get_clocks core_clk]
set_parasitics_estimate
estimate_parasitics -placement

# VIEWS
set view build/$design/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Before the clock tree the arcs are taken with an ideal clock, yet the model still gives the
# clock pin a tree path from the clock gates' delays (1.7 ns at SS). The top subtracts that
# path from every arc when its own clock is ideal, so we set it to zero until the tree exists.
if {[string match {[123]_*} $source]} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
  set paths [regsub -all $pattern $text {\10.00000\20.00000\3} text]
  if {$paths != 2} {
    error "expected a min and a max clock tree path in $view, found $paths"
  }
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
}
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers build/$design/$design.lef
}
