# SETTINGS
# FLAT_CORNER is SS or FF and FLAT_MODE func or shift. FLAT_DEVELOPMENT=1 allows a top without
# parasitics and any number of unannotated nets, and the run then fails whatever it finds.
set start [clock seconds]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {$corner ni {SS FF} || $mode ni {func shift}} {
  error "FLAT_CORNER must be SS or FF and FLAT_MODE func or shift"
}
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]

# FLAT_PORT_PATHS=0 leaves out the port paths, which take most of a run
set port_paths [expr {![info exists ::env(FLAT_PORT_PATHS)] || $::env(FLAT_PORT_PATHS) ne "0"}]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set partition_netlist [setting FLAT_PARTITION_NETLIST build/beam_partition/6_final.v]
set partition_spef [setting FLAT_PARTITION_SPEF build/beam_partition/6_final.spef]
set top_netlist [setting FLAT_TOP_NETLIST build/precoder/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/precoder/6_final.spef]
set out [setting FLAT_OUT build/flat]/${mode}_$corner
file mkdir $out

set partition beam_partition
set top precoder
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Drivers without parasitics that still have a load. Every net is extracted at both levels, so
# none is expected; a few would be tie cells or nets written by a later ECO.
set unannotated_limit 5

# Specification targets through the hierarchy, in ps
set insertion_limit 595.0
set skew_limit 100.0

set failures {}

proc development_banner {} {
  puts "DEVELOPMENT ONLY: the inputs are not both levels' final netlists and extraction, so no figure here counts"
}

# INPUTS
foreach path [list $partition_netlist $partition_spef $top_netlist] {
  if {![file exists $path]} {
    error "$path is missing"
  }
}
if {![file exists $top_spef]} {
  if {!$development} {
    error "$top_spef is missing"
  }
  set top_spef ""
}
if {$development} {
  development_banner
}
puts "flat timing, $mode mode at $corner"
puts "partition: $partition_netlist, $partition_spef"
puts "top: $top_netlist, [expr {$top_spef eq "" ? "no parasitics" : $top_spef}]"

# LIBRARIES
# The same files as the flow's corner libraries. The macro has only a typical view, which the
# constraints derate by 10%.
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
read_liberty $library_dir/fakeram_256x64.lib

# NETLISTS
# The top links the partition's own netlist, so every partition is timed cell by cell.
read_verilog $partition_netlist
read_verilog $top_netlist
# A cell that no Liberty defines stops the link; the warnings above name it.
if {![link_design -no_black_boxes $top]} {
  error "$top does not link: a cell or module is unknown (warnings above)"
}

set instances {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq $partition} {
    lappend instances [get_full_name $instance]
  }
}
set instances [lsort -dictionary $instances]
if {[llength $instances] != 8} {
  error "the top holds [llength $instances] instances of $partition, not 8"
}

set leaf_cells 0
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical]} {
    incr leaf_cells
  }
}
puts "linked $leaf_cells cells, partitions [join $instances {, }]"

# BOUNDARY PARASITICS
# OpenSTA keeps one parasitic network for each net and does not join a top net to the partition's
# net behind the same pin: whichever level is read last wins, and the other segment is lost. We
# therefore write the nets that cross a partition pin again, both segments joined at the pin, and
# read them after both levels.

# Factor of a SPEF unit line to fF or ohm
proc spef_unit {words} {
  set scale {F 1e15 PF 1e3 FF 1.0 OHM 1.0 KOHM 1e3}
  set unit [string toupper [lindex $words 2]]
  if {![dict exists $scale $unit]} {
    error "unknown SPEF unit in '$words'"
  }
  return [expr {[lindex $words 1] * [dict get $scale $unit]}]
}

# A node with the name map applied: *12, *12:Y or *12:3
proc spef_node {map token} {
  if {[string index $token 0] ne "*"} {
    return $token
  }
  set split [string first : $token]
  if {$split < 0} {
    return [dict get $map $token]
  }
  return "[dict get $map [string range $token 0 $split-1]][string range $token $split end]"
}

# The nets of a SPEF whose connections the filter accepts, as {name connections caps resistors}:
# connections {kind name direction cell}, caps {node fF}, resistors {node node ohm}. Coupling
# capacitance goes to ground at this net's own node, as OpenSTA does by default.
proc read_spef_nets {path filter} {
  set channel [open $path]
  set map {}
  set nets {}
  set capacitance_unit 0
  set resistance_unit 0
  set section header
  while {[gets $channel line] >= 0} {
    if {$section eq "skip"} {
      if {[string match {\*END*} $line]} {
        set section between
      }
      continue
    }
    set words [split [string trim $line]]
    set key [lindex $words 0]
    switch -- $key {
      "" { continue }
      *C_UNIT { set capacitance_unit [spef_unit $words]; continue }
      *R_UNIT { set resistance_unit [spef_unit $words]; continue }
      *NAME_MAP { set section map; continue }
      *PORTS { set section ports; continue }
      *D_NET {
        set net [spef_node $map [lindex $words 1]]
        set connections {}
        set caps {}
        set resistors {}
        set section connections
        continue
      }
      *CONN { continue }
      *CAP {
        if {![{*}$filter $connections]} {
          set section skip
          continue
        }
        set own [dict create]
        foreach connection $connections {
          dict set own [lindex $connection 1] 1
        }
        set section caps
        continue
      }
      *RES { set section resistors; continue }
      *END {
        lappend nets [list $net $connections $caps $resistors]
        set section between
        continue
      }
    }
    switch -- $section {
      map { dict set map $key [lindex $words 1] }
      connections {
        if {$key in {*P *I}} {
          set cell [expr {[lindex $words 3] eq "*D" ? [lindex $words 4] : ""}]
          lappend connections [list $key [spef_node $map [lindex $words 1]] [lindex $words 2] $cell]
        }
      }
      caps {
        set node [spef_node $map [lindex $words 1]]
        if {[llength $words] == 4} {
          set other [spef_node $map [lindex $words 2]]
          if {![dict exists $own $node] && [string first $net: $node] != 0} {
            set node $other
          }
        }
        set value [expr {[lindex $words end] * $capacitance_unit}]
        if {[dict exists $caps $node]} {
          set value [expr {$value + [dict get $caps $node]}]
        }
        dict set caps $node $value
      }
      resistors {
        lappend resistors [list [spef_node $map [lindex $words 1]] [spef_node $map [lindex $words 2]] \
          [expr {[lindex $words 3] * $resistance_unit}]]
      }
    }
  }
  close $channel
  if {$capacitance_unit == 0 || $resistance_unit == 0} {
    error "$path gives no capacitance or resistance unit"
  }
  return $nets
}

proc has_port {connections} {
  foreach connection $connections {
    if {[lindex $connection 0] eq "*P"} {
      return 1
    }
  }
  return 0
}

proc has_partition_pin {instances connections} {
  foreach connection $connections {
    if {[lindex $connection 0] eq "*I" && [lindex [split [lindex $connection 1] :] 0] in $instances} {
      return 1
    }
  }
  return 0
}

# A node of a partition net as a node of the joined top net: the port becomes the junction, a
# pin gets the instance path, and an inner node is numbered after the segment's offset.
proc joined_node {port junction instance inner_name top_name offset node} {
  if {$node eq $port} {
    return $junction
  }
  if {[string first $inner_name: $node] == 0} {
    return $top_name:[expr {$offset + [string range $node [string length $inner_name:] end]}]
  }
  return $instance/$node
}

# Join each top net that reaches a partition pin with the partition's net behind that pin, and
# write the joined nets. Returns the number of joined nets and the pins without a net inside.
proc write_boundary_spef {top_spef partition_spef instances path} {
  set inside {}
  foreach net [read_spef_nets $partition_spef has_port] {
    set ports {}
    foreach connection [lindex $net 1] {
      if {[lindex $connection 0] eq "*P"} {
        lappend ports [lindex $connection 1]
      }
    }
    if {[llength $ports] != 1} {
      error "partition net [lindex $net 0] joins the ports $ports, which the joined nets can't represent"
    }
    dict set inside [string map {\\ {}} [lindex $ports 0]] [linsert $net end [lindex $ports 0]]
  }

  set channel [open $path w]
  foreach line {
    {*SPEF "ieee 1481-1999"} {*DESIGN "precoder"} {*DATE "0"} {*VENDOR "precoder"} {*PROGRAM "flat_timing"}
    {*VERSION "1"} {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"}
    {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []}
    {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY}
  } {
    puts $channel $line
  }
  set joined 0
  set missing {}
  foreach net [read_spef_nets $top_spef [list has_partition_pin $instances]] {
    lassign $net name connections caps resistors
    set segment 0
    set junctions {}
    set joined_connections {}
    set joined_caps {}
    set joined_resistors {}
    foreach connection $connections {
      lassign [split [lindex $connection 1] :] instance pin
      if {[lindex $connection 0] ne "*I" || $instance ni $instances} {
        lappend joined_connections $connection
        continue
      }
      set offset [expr {[incr segment] * 1000000}]
      set junction $name:$offset
      dict set junctions [lindex $connection 1] $junction
      set pin [string map {\\ {}} $pin]
      if {![dict exists $inside $pin]} {
        lappend missing $instance/$pin
        continue
      }
      lassign [dict get $inside $pin] inner_name inner_connections inner_caps inner_resistors port
      set convert [list joined_node $port $junction $instance $inner_name $name $offset]
      foreach inner $inner_connections {
        if {[lindex $inner 0] eq "*I"} {
          lappend joined_connections [lreplace $inner 1 1 [{*}$convert [lindex $inner 1]]]
        }
      }
      dict for {node value} $inner_caps {
        lappend joined_caps [{*}$convert $node] $value
      }
      foreach resistor $inner_resistors {
        lassign $resistor from to value
        lappend joined_resistors [list [{*}$convert $from] [{*}$convert $to] $value]
      }
    }
    dict for {node value} $caps {
      lappend joined_caps [expr {[dict exists $junctions $node] ? [dict get $junctions $node] : $node}] $value
    }
    foreach resistor $resistors {
      lassign $resistor from to value
      foreach end {from to} {
        if {[dict exists $junctions [set $end]]} {
          set $end [dict get $junctions [set $end]]
        }
      }
      lappend joined_resistors [list $from $to $value]
    }

    set total 0.0
    foreach {node value} $joined_caps {
      set total [expr {$total + $value}]
    }
    puts $channel "\n*D_NET $name $total\n*CONN"
    foreach connection $joined_connections {
      lassign $connection kind node direction cell
      puts $channel "$kind $node $direction[expr {$cell eq "" ? "" : " *D $cell"}]"
    }
    puts $channel "*CAP"
    set index 0
    foreach {node value} $joined_caps {
      puts $channel "[incr index] $node $value"
    }
    puts $channel "*RES"
    set index 0
    foreach resistor $joined_resistors {
      puts $channel "[incr index] [join $resistor]"
    }
    puts $channel "*END"
    incr joined
  }
  close $channel
  return [list $joined $missing]
}

# PARASITICS
# The partition's extraction serves all eight instances. The top follows, and the joined
# boundary nets come last so that they replace both levels' halves.
foreach instance $instances {
  read_spef -path $instance $partition_spef
}
set boundary_spef ""
if {$top_spef ne ""} {
  read_spef $top_spef
  set boundary_spef $out/boundary.spef
  lassign [write_boundary_spef $top_spef $partition_spef $instances $boundary_spef] joined missing
  read_spef $boundary_spef
  puts "joined $joined nets across the partition pins"
  if {[llength $missing]} {
    puts "partition pins without a net inside: [join $missing {, }]"
  }
}

# ANNOTATION
# OpenSTA lists every driver without parasitics. One that drives nothing (a clock tree's dummy
# load, an unused macro output) has no delay to lose, so only drivers with a load count.
proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

set report $out/unannotated.txt
report_parasitic_annotation -report_unannotated > $report
set channel [open $report]
set unannotated {}
set loadless 0
while {[gets $channel line] >= 0} {
  # Partial entries list the driver, then its missing loads one space deeper
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [load_count $pin] > 0} {
      lappend unannotated $name
    } else {
      incr loadless
    }
  }
}
close $channel
puts "drivers without parasitics: [llength $unannotated] with a load, $loadless without ($report)"
if {[llength $unannotated] > $unannotated_limit} {
  set message "[llength $unannotated] drivers with a load have no parasitics, above the bound of $unannotated_limit, among them [join [lrange $unannotated 0 4] {, }]"
  if {!$development} {
    error $message
  }
  puts "$message (allowed in development)"
}

# CONSTRAINTS
# The top's sign-off constraints for the mode, in the order that its sign-off configuration
# lists them, on a built tree: port delays count from the mean clock arrival, which in a flat
# session is the mean over the partitions' registers too. The modes may stand in a file that the
# configuration includes.
set channel [open signoff/$top.toml]
set configuration [read $channel]
close $channel
if {[regexp {include\s*=\s*\[([^\]]*)\]} $configuration -> included]} {
  foreach file [regexp -all -inline {[^\s",]+} $included] {
    set channel [open $file]
    append configuration \n [read $channel]
    close $channel
  }
}
set pattern "\\\[\\\[mode\\\]\\\]\\s*name\\s*=\\s*\"$mode\"\\s*sdc\\s*=\\s*\\\[(\[^\\\]\]*)\\\]"
if {![regexp $pattern $configuration -> files]} {
  error "signoff/$top.toml and the files it includes list no constraints for the $mode mode"
}
set ::clock_tree_built 1
foreach file [regexp -all -inline {[^\s",]+} $files] {
  puts "constraints: $file"
  read_sdc $file
}

# Constraints of a seen-to-fail case, read after the mode's own
set extra_sdc [setting FLAT_EXTRA_SDC ""]
if {$extra_sdc ne ""} {
  puts "extra constraints: $extra_sdc"
  read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]

# SCAN ENABLE
# In the shift mode scan_en is timed as the input that it is, at its port budget, to the SE pin
# of every scan flop and the test enable of every clock gate. Case analysis on the port would
# leave those paths untimed and, since OpenSTA passes no clock edge through an ICG whose test
# enable is held at 1, every gated register unclocked.
set enables {}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops 0
  set clock_gates 0
  set others {}
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    set cell [get_property [$pin instance] ref_name]
    set port [get_property [$pin port] name]
    if {[string match SDF* $cell] && $port eq "SE"} {
      incr scan_flops
    } elseif {[string match ICG* $cell] && $port eq "SE"} {
      incr clock_gates
    } else {
      lappend others "[get_full_name $pin] ($cell)"
      continue
    }
    lappend enables $pin
  }
  if {[llength $others]} {
    error "scan_en reaches pins other than scan flop and clock gate test enables: [join [lrange $others 0 4] {, }]"
  }
  if {!$scan_flops || !$clock_gates} {
    error "scan_en reaches $scan_flops scan flops and $clock_gates clock gates"
  }
  puts "shift mode: scan_en timed to the SE pins of $scan_flops scan flops and $clock_gates clock gates"
}

# SLACK
# Setup is judged at SS and hold at both corners. Setup at FF is printed for reference.
proc slack_summary {min_max} {
  set check [dict get {max setup min hold} $min_max]
  return [format "%s WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $check \
    [sta::worst_slack -$min_max] [sta::total_negative_slack -$min_max] \
    [sta::endpoint_violation_count $min_max]]
}

set judged [dict get {SS {max min} FF min} $corner]
foreach min_max $judged {
  set check [dict get {max setup min hold} $min_max]
  set summary [slack_summary $min_max]
  puts "$mode $corner: $summary"
  report_checks -path_delay $min_max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $out/worst_$check.txt
  if {[sta::worst_slack -$min_max] < 0} {
    lappend failures "$check fails in the $mode mode at $corner: $summary"
  }
}
if {$corner eq "FF"} {
  puts "$mode $corner, for reference: [slack_summary max]"
}

# Delay from the scan_en pin to each enable, late at SS and early at FF, and the worst slack of
# the paths from the pin for each judged check
proc pin_arrival {pin min_max} {
  set pick [dict get {max max min min} $min_max]
  set arrivals {}
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $min_max]
    if {$path ne "NULL"} {
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$arrivals]
}

if {$mode eq "shift"} {
  set delay_side [dict get {SS max FF min} $corner]
  set port_arrival ""
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay_side -group_path_count 1] {
    set port_arrival [get_property [lindex [get_property $path points] 0] arrival]
  }
  set delays {}
  set untimed 0
  foreach pin $enables {
    set arrival [pin_arrival $pin $delay_side]
    if {$arrival eq "" || $port_arrival eq ""} {
      incr untimed
      continue
    }
    lappend delays [expr {$arrival - $port_arrival}]
  }
  if {$untimed || ![llength $delays]} {
    error "$untimed of [llength $enables] scan_en enables have no arrival from the pin"
  }
  file delete $out/scan_enable.txt
  set text [format "scan_en to %d enables at %s, %s: from the pin %.1f to %.1f ps" [llength $delays] $corner \
    [dict get {max late min early} $delay_side] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  foreach min_max $judged {
    set check [dict get {max setup min hold} $min_max]
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $min_max -group_path_count 100000 \
      -endpoint_path_count 1]
    set constrained 0
    set worst ""
    foreach path $paths {
      if {[$path is_unconstrained]} {
        continue
      }
      incr constrained
      if {$worst eq "" || [get_property $path slack] < $worst} {
        set worst [get_property $path slack]
      }
    }
    append text [format "\nscan_en %s in the shift mode at %s: worst slack %s ps over %d of %d enables" $check $corner \
      [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $constrained [llength $enables]]
    if {$constrained != [llength $enables]} {
      lappend failures "scan_en $check is timed to $constrained of [llength $enables] enables at $corner"
    } elseif {$worst < 0} {
      lappend failures [format "scan_en %s fails in the shift mode at %s: %.1f ps" $check $corner $worst]
    }
    report_checks -from [get_ports scan_en] -path_delay $min_max -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap input_pins fanout} -digits 1 >> $out/scan_enable.txt
  }
  puts $text
  set channel [open $out/scan_enable_summary.txt w]
  puts $channel $text
  close $channel
}

# CLOCK ARRIVALS
# Arrival of the clock's rising edge at each register, latch and macro clock pin, from the
# clock port, with the corner's late and early derates. Skew is taken over registers and
# latches; the macros are clocked early on purpose and only count towards insertion.
proc clock_arrival {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [format "%4d pins, min %6.1f, mean %6.1f, max %6.1f ps" [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

set early {}
set late {}
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set late_arrival [clock_arrival $pin max]
  set early_arrival [clock_arrival $pin min]
  if {$late_arrival eq "" || $early_arrival eq ""} {
    incr unclocked
    continue
  }
  set level top
  foreach instance $instances {
    if {[string first $instance/ $name] == 0} {
      set level $instance
    }
  }
  set kind [expr {[string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]] ? "registers" : "macros"}]
  dict lappend late $level,$kind $late_arrival
  dict lappend early $level,$kind $early_arrival
  dict lappend late all,$kind $late_arrival
  dict lappend early all,$kind $early_arrival
}

if {$unclocked} {
  puts "$unclocked register clock pins receive no clock"
  lappend failures "$unclocked register clock pins receive no clock"
}

# Each partition's port budgets count from the mean arrival at its own registers, midway
# between early and late as its constraints take it.
set partition_mean {}
foreach instance $instances {
  if {![dict exists $late $instance,registers]} {
    error "no clocked register found in $instance"
  }
  dict set partition_mean $instance [expr {([mean [dict get $late $instance,registers]] + \
    [mean [dict get $early $instance,registers]]) / 2}]
}

if {$mode eq "func" && $corner eq "SS"} {
  set text "Clock arrival at $corner in the $mode mode from the clock port, late (early in brackets)"
  foreach level [concat top $instances all] {
    foreach kind {registers macros} {
      if {[dict exists $late $level,$kind]} {
        append text [format "\n%-8s %-9s %s (%s)" $level $kind [spread [dict get $late $level,$kind]] \
          [spread [dict get $early $level,$kind]]]
      }
    }
  }
  puts $text
  set channel [open $out/clock.txt w]
  puts $channel $text
  close $channel

  set registers [dict get $late all,registers]
  set sinks $registers
  if {[dict exists $late all,macros]} {
    set sinks [concat $sinks [dict get $late all,macros]]
  }
  set insertion [tcl::mathfunc::max {*}$sinks]
  set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  puts [format "clock insertion %.1f ps (limit %.1f), skew %.1f ps over registers (limit %.1f)" \
    $insertion $insertion_limit $skew $skew_limit]
  if {$insertion > $insertion_limit} {
    lappend failures [format "clock insertion %.1f ps exceeds %.1f ps" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "clock skew %.1f ps exceeds %.1f ps" $skew $skew_limit]
  }
}

# PORT PATHS
# The worst path through each partition pin of each instance, and the time that it spends
# outside the partition as the port delay that the partition would need to see the same
# check. For an input that is the arrival at the first cell inside, less the partition's mean
# clock arrival. For an output it is the rest of the path after the last cell inside, plus the
# capturing register's setup (less its hold), corrected from the capturing clock's arrival to
# the partition's mean. The short wire between that cell and the pin counts as outside.
# Scan ports are timed in the shift mode, every other pin in the functional mode.
proc worst_end {pin min_max} {
  set worst ""
  foreach end [find_timing_paths -through $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc outside_time {end instance direction min_max mean} {
  set inside {}
  foreach point [get_property $end points] {
    if {[string first $instance/ [get_full_name [get_property $point pin]]] == 0} {
      lappend inside [get_property $point arrival]
    }
  }
  if {![llength $inside]} {
    return ""
  }
  if {$direction eq "input"} {
    return [expr {[lindex $inside 0] - $mean}]
  }
  set after [expr {[sta::time_sta_ui [$end data_arrival_time]] - [lindex $inside end]}]
  set margin [sta::time_sta_ui [$end margin]]
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  set sign [expr {$min_max eq "max" ? 1 : -1}]
  return [expr {$after + $sign * $margin + $mean - $capture}]
}

set csv $out/ports.csv
file delete $csv
if {$port_paths} {
  set channel [open $csv w]
  puts $channel "mode,corner,check,pin,direction,instance,slack_ps,outside_ps,startpoint,endpoint"
  set queries 0
  set port_start [clock seconds]
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      set name [string range [get_full_name $pin] [string length $instance/] end]
      set scan [regexp {^scan_(in|out)\[} $name]
      if {$name eq "clk" || ($mode eq "func" && $scan) || ($mode eq "shift" && !$scan)} {
        continue
      }
      set direction [get_property $pin direction]
      foreach min_max $judged {
        set check [dict get {max setup min hold} $min_max]
        incr queries
        set end [worst_end $pin $min_max]
        if {$end eq ""} {
          puts $channel "$mode,$corner,$check,$name,$direction,$instance,,,,"
          continue
        }
        set outside [outside_time $end $instance $direction $min_max [dict get $partition_mean $instance]]
        puts $channel [format "%s,%s,%s,%s,%s,%s,%.1f,%s,%s,%s" $mode $corner $check $name $direction $instance \
          [get_property $end slack] [expr {$outside eq "" ? "" : [format %.1f $outside]}] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  close $channel
  puts "port paths: $queries pins in [expr {[clock seconds] - $port_start}] s, written to $csv"
}

# RESULT
set channel [open /proc/self/status]
regexp {VmHWM:\s*(\d+)} [read $channel] -> peak
close $channel
puts [format "run time %d s, peak memory %.1f GB" [expr {[clock seconds] - $start}] [expr {$peak / 1048576.0}]]

foreach failure $failures {
  puts "FAIL: $failure"
}
if {$development} {
  development_banner
  exit 1
}
if {[llength $failures]} {
  exit 1
}
puts "flat timing passes in the $mode mode at $corner"
