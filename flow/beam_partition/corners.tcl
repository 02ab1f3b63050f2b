# CORNERS
# Timing repair after the tree sees the slow and the fast corner in one session. Each corner
# takes the same Liberty files as read_libraries, under its own name.
proc read_corner_libraries {corners} {
  global library_dir
  define_corners {*}$corners
  set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach corner $corners {
    foreach flavour {LVT RVT SLVT} {
      foreach {group date} $groups {
        set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
        if {[llength $files] != 1} {
          error "no single Liberty file for $group $flavour $corner"
        }
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    read_liberty -corner $corner $library_dir/fakeram_256x64.lib
  }
}

# The platform estimates clock wires at the mean of all layers. The tree runs on M5.
proc set_clock_wire_estimate {} {
  set_wire_rc -clock -layer M5
}

proc report_corner_timing {corners} {
  foreach corner $corners {
    puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}
