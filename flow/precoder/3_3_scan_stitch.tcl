source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 3_2_place_global]
set block [ord::get_db_block]

# CHAINS
set lengths [scan_stitch $block $scan_chains $scan_strip_height $port_buffer]
set traced [scan_trace $block]
if {$traced ne $lengths} {
  error "chains traced as $traced, stitched as $lengths"
}

set report [open build/$design/reports/scan_chains.txt w]
set chain 0
foreach length $lengths {
  puts $report "scan_in\[$chain\] to scan_out\[$chain\]: $length flops"
  incr chain
}
close $report
puts "Stitched $scan_chains chains of $lengths flops"

# New buffers join the supply nets
global_connect

write_db [stage_path $design 3_3_scan_stitch]
