source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 3_1_scan]
read_top_libraries SS
read_top_flow_constraints $design
set_parasitics_estimate
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# FLAVOURS
# As in the partition, every SLVT cell moves to LVT of the same footprint, and repair puts
# SLVT back only where timing needs it.
set block [ord::get_db_block]
set db [ord::get_db]
set moved 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} low_name]} {
    set low_master [$db findMaster $low_name]
    if {$low_master ne "NULL" && [$inst swapMaster $low_master]} {
      incr moved
    }
  }
}
puts "Moved $moved cells from SLVT to LVT"

# BUFFERS
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# New buffers join the supply nets
global_connect

write_db [stage_path $design 3_2_place_global]
