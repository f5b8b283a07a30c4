# Placed netlist for the equivalence check
read_db $::env(ODB_FILE)

# The scan outputs carry the chains only, so they leave the compared netlist, as they leave the reference.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Spare flops that a metal-only fix uses take the names of the registers they implement, so that the proof
# pairs them by name. A wrong pairing fails the proof, so the names only tell it where to look.
if {[info exists ::env(REGISTER_NAMES)] && $::env(REGISTER_NAMES) ne ""} {
  set stream [open $::env(REGISTER_NAMES)]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line instance register
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      error "No instance $instance to name $register."
    }
    $inst rename $register
    puts "$instance stands for $register"
  }
  close $stream
}

write_verilog -remove_cells {TAPCELL*} $::env(VERILOG_FILE)
