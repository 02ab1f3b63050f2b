source flow/common/setup.tcl
source flow/beam_partition/settings.tcl

# One corner per session (VIEW_CORNER is SS, TT or FF). With several corners loaded, the fast
# view took the slow clock-to-output and hid hold misses at the top.
set corner $::env(VIEW_CORNER)

read_db [stage_path $design 6_final]
read_libraries $corner

# CONSTRAINTS
# The functional clock alone, propagated through the built tree. The shared file with the port
# budgets is not read: write_timing_model counts a port's driving cell into every arc, and the
# top applies its own uncertainty and derates.
read_sdc constraints/$design.func.sdc
unset_clock_uncertainty -setup -hold [get_clocks core_clk]
set_propagated_clock [all_clocks]
read_spef build/$design/6_final.spef

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design build/$design/${design}_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers build/$design/$design.lef
}
