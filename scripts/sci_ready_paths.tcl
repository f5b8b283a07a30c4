# Every path from sci_ready: setup at SS and hold at FF, with the layout's own extraction and sign-off's
# 5% derates, and the clock-gating checks of the SCI queue (ODB_FILE, SDC_FILE, SPEF_FILE, SLOW_LIB_FILES,
# FAST_LIB_FILES); a synthesized netlist in ODB_FILE is timed with ideal clocks

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# A layout, or a synthesized netlist with ideal clocks and wires (SPEF_FILE empty)
if {[file extension $::env(ODB_FILE)] eq ".v"} {
  set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
    read_lef [file join $platform lef $memory.lef]
  }
  read_verilog $::env(ODB_FILE)
  link_design pscch_top
  read_sdc $::env(SDC_FILE)
} else {
  read_db $::env(ODB_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Endpoints of sci_ready
set port [get_ports sci_ready]
set setup_paths [find_timing_paths -path_delay max -from $port -corner slow -group_path_count 1000 -endpoint_path_count 1]
set hold_paths [find_timing_paths -path_delay min -from $port -corner fast -group_path_count 1000 -endpoint_path_count 1]
if {![llength $setup_paths] || ![llength $hold_paths]} {
  error "no timed path from sci_ready"
}
report_checks -path_delay max -from $port -corner slow -group_path_count 1000 -format end -digits 1
report_checks -path_delay min -from $port -corner fast -group_path_count 1000 -format end -digits 1
report_checks -path_delay max -from $port -corner slow -digits 1

# Clock gates of the queue: none may have sci_ready in its enable cone
set gates [get_cells -hierarchical u_extractor.u_sci_queue.*u_icg*]
if {![llength $gates]} {
  error "no clock gate found in the SCI queue"
}
set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
set gated_by_ready 0
foreach pin $gate_enables {
  if {[llength [find_timing_paths -path_delay max -from $port -to $pin -corner slow]]} {
    puts "clock gate enable reached from sci_ready: [get_full_name $pin]"
    incr gated_by_ready
  }
}
report_checks -path_delay max -to $gate_enables -corner slow -group_path_count [llength $gate_enables] -format end -digits 1
set gating [get_property [lindex [find_timing_paths -path_delay max -to $gate_enables -corner slow] 0] slack]

set setup [get_property [lindex $setup_paths 0] slack]
set hold [get_property [lindex $hold_paths 0] slack]
puts [format "pscch sci_ready paths: %d endpoints, worst setup %.1f ps at SS, worst hold %.1f ps at FF; %d queue clock gates, worst enable setup %.1f ps at SS, %d enables reached from sci_ready" \
  [llength $setup_paths] $setup $hold [llength $gates] $gating $gated_by_ready]
if {$gated_by_ready > 0} {
  error "a clock gate of the SCI queue has sci_ready in its enable cone"
}
