source flow/common/setup.tcl
source flow/$::env(HANDOFF_LEVEL)/settings.tcl

# One corner per openroad process, as the flow's own views are written, so that no view takes
# another corner's arcs. The database and parasitics come from the folder that the hand-off names.
set corner $::env(HANDOFF_CORNER)
set source $::env(HANDOFF_SOURCE)
set output $::env(HANDOFF_OUTPUT)

foreach path [list $source/6_final.odb $source/6_final.spef] {
  if {![file exists $path]} {
    error "$path is missing: the hand-off reads the level's final database"
  }
}

read_db $source/6_final.odb

# The top times its partitions by the partition views of the same hand-off
if {[info exists partition_views]} {
  set partition_views $::env(HANDOFF_PARTITION_VIEWS)
  read_top_libraries $corner
} else {
  read_libraries $corner
}

# CONSTRAINTS
# The functional clock alone, propagated through the built tree. The common file is left out:
# write_timing_model would count its driving cell into every arc, and the next level applies its
# own uncertainty and derates.
read_sdc constraints/$design.func.sdc
unset_clock_uncertainty -setup -hold [get_clocks core_clk]
set_propagated_clock [all_clocks]
read_spef $source/6_final.spef

# VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $output/${design}_$corner.lib
