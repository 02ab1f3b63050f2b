source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/beam_partition/settings.tcl

# CHECK_MODE is func or shift. CHECK_PERTURB spoils the loaded copy in one way, to show that
# the matching check fails: unmatched, unconstrained, macro or supply.
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set perturb [expr {[info exists ::env(CHECK_PERTURB)] ? $::env(CHECK_PERTURB) : ""}]

read_db [stage_path $design 3_4_place]
read_libraries SS
set block [ord::get_db_block]

# PERTURBATIONS
set extra_constraints {}
switch $perturb {
  "" {}
  unmatched {
    set extra_constraints tests/cases/flow_unmatched.sdc
  }
  unconstrained {
    proc read_constraints {design mode} {
      read_sdc constraints/$design.$mode.sdc
    }
  }
  macro {
    set inst [lindex [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
    }] 0]
    $inst setPlacementStatus PLACED
    $inst setLocation 0 0
  }
  supply {
    set inst [lindex [$block getInsts] 0]
    [$inst findITerm VDD] disconnect
  }
  default {
    error "unknown perturbation $perturb"
  }
}

# CONSTRAINTS
# In shift mode OpenSTA passes no clock through a clock gate whose test enable is held high,
# so the gated registers read as unclocked. There we check only that every name matches.
set failed 0
set failures [check_constraints $design $mode $extra_constraints]
if {$mode eq "shift"} {
  set failures [lmap failure $failures {
    expr {[string match {*WARNING STA-*} $failure] ? $failure : [continue]}
  }]
}
incr failed [report_failures "constraints ($mode)" $failures]

# LAYOUT
if {$mode eq "func"} {
  incr failed [report_failures "macros" [check_macros $block]]
  incr failed [report_failures "supplies" [check_supplies $block]]
  if {[catch {check_placement -verbose} message]} {
    incr failed [report_failures "placement" [list $message]]
  } else {
    puts "placement: clean"
  }
}

if {$failed} {
  error "$failed checks failed"
}
