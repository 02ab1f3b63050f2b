source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 2_1_floorplan]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's cells get rails on M1 and M2 and straps on M5 and M6, as in the partition. The M7
# straps run over everything, partitions included, and the M8 and M9 mesh feeds them.
# V6 and V8 need a wider cut pitch than pdngen's default arrays, or the deck's spacing fails.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7

# M7 pair over the middle of each partition column
# A partition's M6 pins span its width, so their middle is the instance's.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_left [expr {[[$block getCoreArea] xMin] / $dbu}]
set pair [expr {[dict get $strap_m7_partition -width] + [dict get $strap_m7_partition -spacing]}]
set middles {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq $partition_master} {
    set box [$instance getBBox]
    lappend middles [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  }
}
foreach middle [lsort -real -unique $middles] {
  add_pdn_stripe -grid core -layer M7 {*}$strap_m7_partition -pitch [dict get $strap_m7 -pitch] \
    -offset [expr {$middle - $core_left - $pair / 2}] -number_of_straps 1
}

add_pdn_stripe -grid core -layer M8 {*}$strap_m8
add_pdn_stripe -grid core -layer M9 {*}$strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# A partition's supply pins are its M6 straps across its full width. The M7 straps cross
# them and take vias down.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
  -halo [list $partition_halo_x $partition_halo_y $partition_halo_x $partition_halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# MACRO GRID
# The engine macros' supply pins are M4 bars across their width, joined by the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db [stage_path $design 2_2_pdn]
