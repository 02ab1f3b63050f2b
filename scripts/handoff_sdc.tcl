source flow/common/setup.tcl
source flow/$::env(HANDOFF_LEVEL)/settings.tcl

# HANDOFF_STEP write reads the level's constraints in openroad on its final database, as the
# flow and sign-off read them, and writes them out as plain SDC. HANDOFF_STEP check reads that
# file in sta on the handed-off netlist and parasitics, without the sign-off SDC library, and
# fails unless it times exactly as the original at SS.
set step $::env(HANDOFF_STEP)
set mode $::env(HANDOFF_MODE)
set source $::env(HANDOFF_SOURCE)
set output $::env(HANDOFF_OUTPUT)
set logs $::env(HANDOFF_LOGS)
set corner SS
set original_files [list constraints/$design.$mode.sdc constraints/$design.sdc]

# Clocks, worst setup and hold slack, and the worst slack through each port, one line each
proc write_figures {path} {
  set lines {}
  foreach clock [all_clocks] {
    lappend lines "clock [get_full_name $clock] period [get_property $clock period]\
      generated [get_property $clock is_generated] propagated [get_property $clock is_propagated]"
  }
  lappend lines [format "setup WNS %.2f TNS %.2f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  lappend lines [format "hold WNS %.2f TNS %.2f" [sta::worst_slack -min] [sta::total_negative_slack -min]]
  set ports {}
  foreach port [all_inputs -no_clocks] {
    lappend ports [list [get_full_name $port] from]
  }
  foreach port [all_outputs] {
    lappend ports [list [get_full_name $port] to]
  }
  foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry name side
    set line "port $name"
    foreach delay {max min} {
      set paths [find_timing_paths -$side [get_ports $name] -path_delay $delay]
      if {[llength $paths]} {
        append line [format " %s %.2f" $delay [get_property [lindex $paths 0] slack]]
      } else {
        append line " $delay none"
      }
    }
    lappend lines $line
  }
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  return $lines
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Statements of an SDC file without its comments
proc statements {path} {
  set lines {}
  foreach line [split [read_text $path] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  return $lines
}

# SESSION
if {$step eq "write"} {
  read_db $source/6_final.odb
} else {
  read_verilog $::env(HANDOFF_NETLIST)
}

# The top times its partitions by the partition views of the same hand-off
if {[info exists partition_views]} {
  set partition_views $::env(HANDOFF_PARTITION_VIEWS)
  read_top_libraries $corner
} else {
  read_libraries $corner
}
if {$step eq "check"} {
  link_design $design
}

# The parasitics come before the constraints, so that the library picks its reference pin, a
# register clock pin near the mean arrival, on the extracted tree as sign-off does.
if {$step eq "write"} {
  read_spef $source/6_final.spef
} else {
  read_spef $::env(HANDOFF_SPEF)
}

# WRITE OR CHECK
if {$step eq "write"} {
  set ::clock_tree_built 1

  # The ASAP7 clock gate loses its clock arc when its SE pin is held high, so under the shift
  # mode's case analysis the library would see only the ungated registers and pick another
  # reference pin than sign-off. Case analysis on the ports is lifted while the common file
  # is read, and set again after it.
  read_sdc constraints/$design.$mode.sdc
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held $port $value
      unset_case_analysis $port
    }
  }
  read_sdc constraints/$design.sdc
  foreach {port value} $held {
    set_case_analysis $value $port
  }
  write_sdc -no_timestamp $output.body
  set revision [exec git describe --always --dirty]
  set channel [open $output w]
  puts $channel "# $design, $mode mode, as plain SDC"
  puts $channel "# Written by scripts/handoff_sdc.tcl at revision $revision with openroad write_sdc, from"
  puts $channel "# [join $original_files { and }] read on"
  puts $channel "# $source/6_final.odb with its parasitics and the $corner libraries. Port delays count"
  puts $channel "# from the register clock pin that sign-off's SDC library chose at $corner (-reference_pin)."
  puts -nonewline $channel [read_text $output.body]
  close $channel
  file delete $output.body

  set figures [write_figures $logs/sdc_${design}_${mode}_original.txt]
  puts [join [lsearch -all -inline -regexp $figures {^(clock|setup|hold) }] \n]
  puts "$output written, [llength $figures] figures at $corner"
} else {
  set text [read_text $output]
  foreach call {/opt/signoff at_mean_arrival mean_clock_arrival} {
    if {[string first $call $text] >= 0} {
      error "$output still calls the sign-off SDC library ($call)"
    }
  }
  read_sdc $output
  set figures [write_figures $logs/sdc_${design}_${mode}_plain.txt]
  puts [join [lsearch -all -inline -regexp $figures {^(clock|setup|hold) }] \n]

  set counts {}
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock \
      set_input_delay set_output_delay set_case_analysis set_false_path set_multicycle_path \
      set_max_delay set_min_delay set_timing_derate set_driving_cell set_load} {
    lappend counts "$command [llength [lsearch -all [statements $output] "$command *"]]"
  }
  puts "statements: [join $counts {, }]"

  # Read back, the plain file must give the same statements, and the same figures as the original
  write_sdc -no_timestamp $logs/sdc_${design}_${mode}_read_back.sdc
  set original [split [string trimright [read_text $logs/sdc_${design}_${mode}_original.txt] \n] \n]
  set differences {}
  foreach {kind before after} [list figures $original $figures \
      statements [statements $output] [statements $logs/sdc_${design}_${mode}_read_back.sdc]] {
    if {[llength $before] != [llength $after]} {
      lappend differences "$kind: [llength $before] lines before, [llength $after] after"
      continue
    }
    foreach first $before second $after {
      if {$first ne $second} {
        lappend differences "$kind: '$first' became '$second'"
      }
    }
  }
  if {[llength $differences]} {
    puts [join [lrange $differences 0 19] \n]
    error "$output differs from the original constraints in [llength $differences] places"
  }
  puts "$output: [llength $figures] figures at $corner as with the original constraints, read without the sign-off library"
}
