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
write_timing_model -library_name ${design}_$corner -cell_name $design build/$design/${design}_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers build/$design/$design.lef
}
