# Route-probe trial: the tree builder's root nets (rules CTS_NDR_*) lose their double-spacing
# rule before routing; the trunk keeps its own rule (clock_trunk).
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Cleared the tree builder's rule from $cleared root nets"
