source flow/common/setup.tcl
source flow/beam_partition/settings.tcl

# One corner per openroad process, as the flow's own views are written, so that no view takes
# another corner's arcs. The database and parasitics come from the folder that the hand-off names.
set corner $::env(HANDOFF_CORNER)
set source $::env(HANDOFF_SOURCE)
set output $::env(HANDOFF_OUTPUT)

foreach path [list $source/6_final.odb $source/6_final.spef] {
  if {![file exists $path]} {
    error "$path is missing: the hand-off reads the partition's final database"
  }
}

read_db $source/6_final.odb
read_libraries $corner

# CONSTRAINTS
# The functional clock alone, propagated through the built tree. The common file is left out:
# write_timing_model would count its driving cell into every arc, and the top applies its own
# uncertainty and derates.
read_sdc constraints/$design.func.sdc
unset_clock_uncertainty -setup -hold [get_clocks core_clk]
set_propagated_clock [all_clocks]
read_spef $source/6_final.spef

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $output/${design}_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
