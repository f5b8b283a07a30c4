# Worst setup at SS and hold at FF into the D pins that an ECO moved, with the layout's own extraction
# and sign-off's 5% derates (ODB_FILE, SDC_FILE, SPEF_FILE, SLOW_LIB_FILES, FAST_LIB_FILES, NETS)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_FILE)
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set nets [get_nets $::env(NETS)]
if {[llength $nets] != [llength $::env(NETS)]} {
  error "not every net of NETS is in the layout"
}
report_checks -path_delay max -through $nets -group_path_count [llength $nets] -format end -corner slow
report_checks -path_delay min -through $nets -group_path_count [llength $nets] -format end -corner fast
report_checks -path_delay max -through $nets -corner slow -digits 1
set setup [get_property [lindex [find_timing_paths -path_delay max -through $nets -corner slow] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -through $nets -corner fast] 0] slack]
puts [format "pscch eco paths: worst setup %.1f ps at SS, worst hold %.1f ps at FF" $setup $hold]
