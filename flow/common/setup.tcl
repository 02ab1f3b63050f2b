# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# Corner is SS, TT or FF. The flavours are those that synthesis maps to.
proc read_libraries {corner} {
  global library_dir
  set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} $groups {
      set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
      if {[llength $files] != 1} {
        error "no single Liberty file for $group $flavour $corner"
      }
      read_liberty [lindex $files 0]
    }
  }

  # The macro has only a typical view, which serves every corner
  read_liberty $library_dir/fakeram_256x64.lib
}

# Cells that no repair may use, as in synthesis. DFFHQx4 has no scan twin.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# CONSTRAINTS
# The mode file comes first: the port budgets count from its clock.
proc read_constraints {design mode} {
  read_sdc constraints/$design.$mode.sdc
  read_sdc constraints/$design.sdc
}

# The flow times the functional mode with scan_en left free, so that repair buffers the scan
# enable's fanout and sees the shift paths. Sign-off holds each mode by case analysis.
proc read_flow_constraints {design} {
  read_constraints $design func
  unset_case_analysis [get_ports scan_en]
}

proc set_parasitics_estimate {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# DATABASES
proc stage_path {design stage} {
  return build/$design/$stage.odb
}

proc require_file {path} {
  if {![file exists $path]} {
    error "$path is missing: run the stage before"
  }
}
