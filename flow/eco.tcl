# Timing ECO on the routed database

# Libraries by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Routed design
# A second round runs with the shift constraints and repairs hold alone: shift times clk_cfg
# and clk_core together, so the register port's crossings get hold checks there that the
# functional constraints cut.
set hold_only [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY)}]
set ::clock_tree_built 1
read_db $::env(ECO_SOURCE_ODB)
read_sdc $::env(ECO_SOURCE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Sign-off parasitics, one file per corner
foreach corner {slow fast} variable {ECO_SPEF_SLOW ECO_SPEF_FAST} {
  if {![file exists $::env($variable)]} {
    utl::error FLW 30 "No parasitics for the $corner corner at $::env($variable)."
  }
  read_spef -corner $corner $::env($variable)
}

proc report_state {label} {
  puts "pscch eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before"

# Cells and connections as they stand
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repairs
# Fill comes out so that new and resized cells find room, and goes back before routing.
remove_fillers
source $::env(LAYOUT_DIR)/global_route_pre.tcl
global_route -start_incremental
if {!$hold_only} {
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
# The parasitics are sign-off's own here, so hold needs only a few picoseconds in hand
# rather than the margin that the flow keeps against its estimates.
repair_timing -hold -hold_margin 5

# Port buffers
# Setup repair may take out the buffer behind an input with a tight budget, and every port must
# meet a buffer first, so one goes back wherever an input reaches other logic directly.
set port_buffers 0
if {!$hold_only} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] ||
        [$bterm getName] in {clk_core clk_cfg}} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R
    incr port_buffers
  }
}
puts "pscch eco: $port_buffers input ports given back their buffer"

# Hold margin
# Sign-off's own extraction reads hold up to 4 ps closer than ours at the macros' pins, and on R11
# its closest path, at a path bank's write-address pin, came out at 16.0 ps at FF. Every endpoint
# within 20 ps of a hold miss, and every macro input within 25 ps, gets a delay cell at its pin
# where its setup slack leaves room for one.
set margin_cells 0
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"]
if {!$hold_only} {
  set paths [concat [find_timing_paths -path_delay min -slack_max 20 -group_path_count 2000 -endpoint_path_count 1] \
    [find_timing_paths -path_delay min -slack_max 25 -to $macro_inputs -group_path_count 2000 -endpoint_path_count 1]]
  set seen {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[dict exists $seen [get_full_name $pin]]} {
      continue
    }
    dict set seen [get_full_name $pin] 1
    set setup_path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    if {$setup_path ne "" && [get_property $setup_path slack] > 150} {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
        -buffer_name eco_margin -net_name eco_margin_net
      incr margin_cells
    }
  }
}
puts "pscch eco: $margin_cells delay cells for hold margin"

# Hold misses that repair leaves get a delay cell right at the failing pin.
set hold_buffers 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_property $path endpoint] \
    -buffer_name eco_hold -net_name eco_hold_net
  incr hold_buffers
}
puts "pscch eco: $hold_buffers delay cells at pins that repair left short of hold"

# Legalize only what changed
# Every cell that kept its master and place is locked, so detailed placement moves only
# new and resized cells.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst $changed {
  dict set moved [$inst getName] 1
}
source $::env(LAYOUT_DIR)/fill.tcl

# Wires of touched nets
# A net whose pins changed, or that reaches a new, resized or moved cell, loses its wires
# and is routed again.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set redo 1
        break
      }
    }
  }
  if {$redo} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $net
  }
}
puts "pscch eco: [llength $changed] cells changed, [llength $touched] nets routed again"
global_route -end_incremental

# Routing
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt

# The final report stage takes the database from here, writes the DEF ahead of
# extraction and streams the GDS.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {!$hold_only} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
}

# Rerouted nets have no extracted parasitics yet, so this figure rests on global-route
# estimates for every net and is only a guide. The final report stage extracts.
estimate_parasitics -global_routing
report_state "after, from global-route estimates"
