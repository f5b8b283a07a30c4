# The 1.3 memory clock step on a layout whose memory pins have no gate of their own (ODB_FILE, LIB_FILES):
# the step before the tree must stop with FLW-0021, since hanging such a pin would bypass nothing.
read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source flow/lowpower/cts_pre.tcl
puts "pscch memory gate fault: the step took [llength $::memory_gates] gates without stopping"
