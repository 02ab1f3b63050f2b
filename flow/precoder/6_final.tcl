source flow/common/setup.tcl
source flow/precoder/settings.tcl

read_db [stage_path $design 6_1_fill]
global_connect

# FINAL DATABASE AND NETLIST
# The netlist leaves out taps and fillers, which have no function.
write_db [stage_path $design 6_final]
write_def build/$design/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only build/$design/6_final.v

# EXTRACTION
# The platform gives M8 and M9 no resistance, which stops extraction and the drop analysis, so
# they take the extraction rules' values. One set of rules serves both corners.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_top_corner_libraries {SS FF}
set ::clock_tree_built 1
read_constraints $design func
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$design/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner build/$design/6_final.spef
}

# REPORT
# Functional mode as sign-off reads it, scan_en held low
set report build/$design/reports/final.txt
file delete $report
tee -file $report -append {report_corner_timing {SS FF}}
foreach corner {SS FF} {
  tee -file $report -append "report_checks -scenes $corner -path_delay max -fields {fanout cap slew} -digits 1"
  tee -file $report -append "report_checks -scenes $corner -path_delay min -digits 1"
}
