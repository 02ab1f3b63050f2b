# Cells, nets and wires of a routed top, one line each and sorted, so that the ECO's start can be
# held to the released database by digest
read_db $::env(START_DATABASE)
set block [ord::get_db_block]
set folder $::env(START_LISTING)
file mkdir $folder

# CELLS
set lines {}
foreach inst [$block getInsts] {
  lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set channel [open $folder/cells.txt w]
puts $channel [join [lsort $lines] \n]
close $channel

# NETS AND WIRES
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set pin_lines {}
set wire_lines {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  lappend pin_lines [list [$net getName] {*}[lsort $pins]]

  set shapes {}
  if {[$net getWire] ne "NULL"} {
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  lappend wire_lines [list [$net getName] $rule {*}[lsort $shapes]]
}
foreach {name lines} [list nets $pin_lines wires $wire_lines] {
  set channel [open $folder/$name.txt w]
  puts $channel [join [lsort $lines] \n]
  close $channel
}
puts "listed [llength [$block getInsts]] cells and [llength $pin_lines] nets"
