source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 3_3_scan_stitch]
read_top_libraries SS
read_top_flow_constraints $design
set_parasitics_estimate
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# TIE CELLS
# Synthesis keeps the hierarchy, so one tie cell can feed constants to a whole unit (58 loads
# along the spine in station 3). Each load gets its own tie cell beside it.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        dict set tie_masters [$master getName] [$mterm getName]
      }
    }
  }
}
dict for {master port} $tie_masters {
  set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$master/$port
}

# REPAIR
# The chains add a load to every flop output and the scan enable fans out to every flop.
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Takes back the setup that the move to LVT cost, with sizing and SLVT where needed
repair_timing -setup -setup_margin 0

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers join the supply nets
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db [stage_path $design 3_4_place]
