set source $::env(HANDOFF_SOURCE)
set output $::env(HANDOFF_OUTPUT)

read_db $source/6_final.odb

# SUPPLIES
# A database written without global_connect leaves supply pins open, and the netlist would
# show them floating, so the hand-off stops on any.
set open {}
foreach instance [[ord::get_db_block] getInsts] {
  foreach pin [$instance getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend open "[$instance getName]/[[$pin getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "[llength $open] supply pins are unconnected in $source/6_final.odb, for example [lrange $open 0 4]"
}

# NETLIST
# Taps and fillers are left out, as in the flow's own netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical_only $output
