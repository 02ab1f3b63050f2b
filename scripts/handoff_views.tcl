source flow/common/setup.tcl
source flow/$::env(HANDOFF_LEVEL)/settings.tcl

# HANDOFF_STEP write makes one corner's view in openroad, one corner per process, as the flow's
# own views are written, so that no view takes another corner's arcs. HANDOFF_STEP check reads
# the finished view in sta and holds it to the level's abstract.
set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

if {$step eq "write"} {
  set source $::env(HANDOFF_SOURCE)
  foreach path [list $source/6_final.odb $source/6_final.spef] {
    if {![file exists $path]} {
      error "$path is missing: the hand-off reads the level's final database"
    }
  }

  read_db $source/6_final.odb

  # The top times its partitions by the partition views of the same hand-off
  if {[info exists partition_views]} {
    set partition_views $::env(HANDOFF_PARTITION_VIEWS)
    read_top_libraries $corner
  } else {
    read_libraries $corner
  }

  # CONSTRAINTS
  # The functional clock alone, propagated through the built tree. The common file is left out:
  # write_timing_model would count its driving cell into every arc, and the next level applies
  # its own uncertainty and derates.
  read_sdc constraints/$design.func.sdc
  unset_clock_uncertainty -setup -hold [get_clocks core_clk]
  set_propagated_clock [all_clocks]
  read_spef $source/6_final.spef

  # VIEW
  set model $::env(HANDOFF_LOGS)/${design}_${corner}_model.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model

  # SUPPLIES AND FOOTPRINT
  # write_timing_model lists the supply ports as signal inputs and gives the area of the cells.
  # The view takes them as pg_pin groups and the die area instead, as a hard macro's view must.
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
  set power {}
  set ground {}
  foreach bterm [$block getBTerms] {
    switch [$bterm getSigType] {
      POWER {lappend power [$bterm getName]}
      GROUND {lappend ground [$bterm getName]}
    }
  }
  if {[llength $power] != 1 || [llength $ground] != 1} {
    error "$design has supply ports '$power' and '$ground', not one of each"
  }

  set text [read_text $model]
  if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "$model gives no nom_voltage"
  }
  set map "\n  voltage_map ($power, $voltage);\n  voltage_map ($ground, 0.0);"
  regsub {\n  nom_voltage[^\n]*} $text "&$map" text

  if {![regsub {\n    area : [0-9.]+ *;?} $text "\n    area : $footprint;" text]} {
    error "$model gives no cell area"
  }

  foreach supply [list $power $ground] {
    set pattern [string map [list SUPPLY $supply] {\n    pin\("SUPPLY"\) \{[^{}]*\}}]
    if {![regsub $pattern $text {} text]} {
      error "$model has no plain pin group for $supply"
    }
  }

  set groups "\n    pg_pin ($power) {\n      voltage_name : $power;\n      pg_type : primary_power;\n    }"
  append groups "\n    pg_pin ($ground) {\n      voltage_name : $ground;\n      pg_type : primary_ground;\n    }"
  if {![regsub {\n    is_macro_cell : true;} $text "&$groups" text]} {
    error "$model has no macro cell"
  }

  set related "\n\\2  related_power_pin : $power;\n\\2  related_ground_pin : $ground;"
  set pins [regsub -all {(\n( *)pin\("[^"]+"\) \{\n *direction : [a-z]+;)} $text "\\1$related" text]

  write_text $output $text
  puts "$output written: area $footprint um2, $power and $ground as supply pins of $pins signal pins"
} else {

  # The abstract gives the footprint and the supply pins that the view must carry
  set abstract [read_text $::env(HANDOFF_ABSTRACT)]
  if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $abstract -> width height]} {
    error "$::env(HANDOFF_ABSTRACT) gives no SIZE"
  }
  set supplies [regexp -all -inline {\n  PIN (\S+)\n(?:    [^\n]*\n)*?    USE (POWER|GROUND) ;} $abstract]

  read_liberty $output
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cell] != 1} {
    error "$output holds no cell $design in library ${design}_$corner"
  }
  set text [read_text $output]
  set failures {}

  set area [get_property $cell area]
  if {abs($area - $width * $height) > 0.05} {
    lappend failures "area [format %.3f $area] um2 is not the footprint ${width} x ${height} um"
  }

  if {![llength $supplies]} {
    lappend failures "$::env(HANDOFF_ABSTRACT) has no supply pins"
  }
  foreach {- supply use} $supplies {
    set type [dict get {POWER primary_power GROUND primary_ground} $use]
    if {[llength [get_lib_pins -quiet ${design}_$corner/$design/$supply]]} {
      lappend failures "$supply is a signal pin"
    }
    set pattern [string map [list SUPPLY $supply TYPE $type] {\n    pg_pin \(SUPPLY\) \{[^{}]*pg_type : TYPE;}]
    if {![regexp $pattern $text]} {
      lappend failures "$supply has no pg_pin group of type $type"
    }
    if {![regexp [string map [list SUPPLY $supply] {\n  voltage_map \(SUPPLY, [0-9.]+\);}] $text]} {
      lappend failures "$supply has no voltage_map entry"
    }
  }

  set pins [regexp -all {\n *pin\("[^"]+"\) \{} $text]
  foreach attribute {related_power_pin related_ground_pin} {
    set count [regexp -all "\n *$attribute : " $text]
    if {$count != $pins} {
      lappend failures "$count of $pins pin groups have $attribute"
    }
  }

  foreach failure $failures {
    puts "VIEW FAIL $output: $failure"
  }
  if {[llength $failures]} {
    error "$output: [llength $failures] failures"
  }
  puts "$output: area [format %.3f $area] um2, [expr {[llength $supplies] / 3}] supply pins, $pins signal pins with both related supply pins"
}
