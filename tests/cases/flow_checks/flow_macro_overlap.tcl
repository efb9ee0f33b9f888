# Deliberately bad flow input: the second table bank on top of the first
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_256x32" } {
    lappend banks $inst
  }
}
set banks [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $banks]
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setLocation {*}[[lindex $banks 0] getLocation]
