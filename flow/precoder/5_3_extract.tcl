source flow/common/setup.tcl
source flow/precoder/settings.tcl

# Parasitics of the routed top for the ECO's repair. Extraction runs in a session of its own,
# which writes no database, so that the ECO starts from the routed wires as the router left them.
read_db [stage_path $design 5_2_route]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_top_corner_libraries {SS FF}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$design/5_2_route.spef
