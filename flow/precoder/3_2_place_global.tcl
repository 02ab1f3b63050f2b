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

# SOUTH BAND REGION
# Without a region the placer spread a part of the engine's multiplier 80 to 150 um up the
# spine, though the band was at 43%, and routed wires across the band's width then cost up to
# 480 ps (run 11). The engine, the tracker and the register port keep to the south band as the
# clock tree and the scan chains see it (up to the middle of the channel under the south row)
# during global placement. Up to the partitions' halo instead, the
# engine's registers in the top 2 um joined row 3's clock band, and paths into the tracker lost
# 50 ps of common clock path. The region goes once the cells are placed: the detailed placer
# keeps every other cell out of a region, and failed on 1,420 repair and input buffers.
set south_low [[[$block findInst [lindex $partition_rows end 0]] getBBox] yMin]
set north_low [[[$block findInst [lindex $partition_rows 0 0]] getBBox] yMin]
set row_top [[[$block findInst [lindex $partition_rows 1 0]] getBBox] yMax]
set band_top [expr {$south_low - ($north_low - $row_top) / 2}]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_dbu [expr {round($row_height * $dbu)}]
set band_rows [expr {($band_top - [$core yMin]) / $row_dbu}]
set region [odb::dbRegion_create $block south_band]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] \
  [expr {[$core yMin] + $band_rows * $row_dbu}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region south_band]
set members 0
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit in $south_region_units && ![$inst isBlock]} {
    $group addInst $inst
    incr members
  }
}
puts "South band region: $band_rows rows, $members instances"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# New buffers join the supply nets
global_connect

write_db [stage_path $design 3_2_place_global]
