source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 2_2_pdn]
set block [ord::get_db_block]

# SCAN FLOPS
set swapped [scan_swap_flops $block scan_en]
puts "Swapped $swapped flops for scan flops"
global_connect

write_db [stage_path $design 3_1_scan]
