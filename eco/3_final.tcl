source flow/common/setup.tcl
source flow/precoder/settings.tcl

set eco_build $::env(ECO_BUILD)
read_db $eco_build/2_fill.odb
global_connect

# FINAL DATABASE AND NETLIST
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $eco_build/6_final.v

# EXTRACTION
# As for the release: M8 and M9 take the extraction rules' resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_top_corner_libraries {SS FF}
set ::clock_tree_built 1
read_constraints $design func
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_build/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $eco_build/6_final.spef
}

# REPORT
set report $eco_build/reports/final.txt
file delete $report
tee -file $report -append {report_corner_timing {SS FF}}
foreach corner {SS FF} {
  tee -file $report -append "report_checks -scenes $corner -path_delay max -fields {fanout cap slew} -digits 1"
  tee -file $report -append "report_checks -scenes $corner -path_delay min -digits 1"
}
