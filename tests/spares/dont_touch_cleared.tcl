# A copy of a spare layout's database (ODB_FILE into FAULT_ODB_FILE) with dont_touch cleared on one spare gate,
# the middle group's nand2_1; scripts/spare_cells_db.tcl then reports the copy like any other database.

if {[file normalize $::env(FAULT_ODB_FILE)] eq [file normalize $::env(ODB_FILE)]} {
  utl::error FLW 62 "The fault database must not overwrite $::env(ODB_FILE)."
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_nand2_1$} [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 63 "No spare nand2_1 in $::env(ODB_FILE)."
}
set gates [lsort $gates]
set inst [$block findInst [lindex $gates [expr {[llength $gates] / 2}]]]
if {![$inst isDoNotTouch]} {
  utl::error FLW 64 "[$inst getName] is not dont_touch to begin with."
}

$inst setDoNotTouch 0
write_db $::env(FAULT_ODB_FILE)
puts "pscch spare fault: dont_touch cleared on [$inst getName], written to $::env(FAULT_ODB_FILE)"
