# Setup at SS of a layout under given constraints (LAYOUT, SDC_FILE, optional SPEF_FILE and IDEAL_CLOCKS)

set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set memories {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}

# Libraries at SS
foreach vt {RVT LVT SLVT} {
  foreach family {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                  OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty [file join $platform lib NLDM asap7sc7p5t_[format $family $vt]]
  }
}
foreach memory $memories {
  read_liberty [file join $platform lib NLDM $memory.lib]
}

# Layout
if {[file extension $::env(LAYOUT)] eq ".def"} {
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach memory $memories {
    read_lef [file join $platform lef $memory.lef]
  }
  read_def $::env(LAYOUT)
} else {
  read_db $::env(LAYOUT)
}

# Constraints, as after the tree unless the clocks are still ideal (IDEAL_CLOCKS, before the tree is built)
if {[info exists ::env(IDEAL_CLOCKS)]} {
  source $::env(SDC_FILE)
} else {
  set ::clock_tree_built 1
  source $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
source [file join $platform setRC.tcl]
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# Worst paths, totals and every failing endpoint, which scripts/endpoint_units.py counts by unit
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end -digits 1
