# Spare cells as the database holds them (ODB_FILE, REPORT_FILE): name, master, dont_touch, placement
# status and the nets on VDD and VSS, one line a spare. A DEF carries neither dont_touch nor per-cell supplies.

set odb_file [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : ""}]
if {![file isfile $odb_file]} {
  utl::error FLW 60 "No database at '$odb_file'."
}
read_db $odb_file
set block [ord::get_db_block]

set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set supplies {}
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend supplies NULL
    } else {
      lappend supplies [[$iterm getNet] getName]
    }
  }
  lappend lines [join [list $name [[$inst getMaster] getName] [expr {[$inst isDoNotTouch] ? 1 : 0}] \
    [$inst getPlacementStatus] {*}$supplies]]
}

if {[llength $lines] == 0} {
  utl::error FLW 61 "No spare cell in $odb_file."
}

set report [open $::env(REPORT_FILE) w]
foreach line [lsort $lines] {
  puts $report $line
}
close $report
puts "pscch spare database: [llength $lines] spare cells written to $::env(REPORT_FILE)"
