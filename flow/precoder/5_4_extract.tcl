source flow/common/setup.tcl
source flow/precoder/settings.tcl

# Parasitics of the ECO's result for the threshold swap. As before the ECO, extraction runs in a
# session that writes no database: extract_parasitics drops the wires' patches.
read_db [stage_path $design 5_3_eco]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_top_corner_libraries {SS FF}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$design/5_3_eco.spef
