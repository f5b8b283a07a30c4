# Clock at every memory clock pin, and hold and setup at the memories' inputs, for one corner
# (LAYOUT, SDC_FILE, CORNER, SPEF_FILE). Each line names a memory clock pin, the cell that drives it, its
# arrival and slew, the mean clock arrival of the registers that launch into that memory's inputs, the lead
# of the memory pin over that mean, and the worst hold and setup slack at the memory's inputs. A memory
# without a timed input, a launching register or a clock pin stops the script with an error.

set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set memories {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}

foreach vt {RVT LVT SLVT} {
  foreach family {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [file join $platform lib NLDM asap7sc7p5t_[format $family $vt $::env(CORNER)]]
  }
}
foreach memory $memories {
  read_liberty [file join $platform lib NLDM $memory.lib]
}
read_db $::env(LAYOUT)

set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

proc driver_cell {pin} {
  set net [get_nets -of_objects $pin]
  foreach candidate [get_pins -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      return [get_property [get_cells -of_objects $candidate] ref_name]
    }
  }
  return "none"
}

set count 0
set macros [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? [$inst getName] : [continue]}
}]
foreach inst [get_cells $macros] {
  set name [get_full_name $inst]
  set inputs {}
  set clocks {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clocks $pin
    } else {
      lappend inputs $pin
    }
  }
  set hold [find_timing_paths -to $inputs -path_delay min -group_path_count 1]
  set setup [find_timing_paths -to $inputs -path_delay max -group_path_count 1]
  if {[llength $clocks] == 0 || [llength $hold] == 0 || [llength $setup] == 0} {
    error "pscch memory clocks: $name has no timed input or no clock pin"
  }
  set hold_slack [expr {[get_property [lindex $hold 0] slack]}]
  set setup_slack [expr {[get_property [lindex $setup 0] slack]}]
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend arrivals [get_property $start arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "pscch memory clocks: no register launches into $name"
  }
  set launch [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach pin $clocks {
    set arrival [expr {[get_property $pin arrival_max_rise]}]
    set slew [expr {[get_property $pin slew_max_rise]}]
    puts [format "pscch memory clock %s: %-38s from %-22s at %6.1f ps, slew %5.1f ps; launching registers %6.1f ps, lead %6.1f ps; hold %6.1f ps, setup %6.1f ps at the inputs" \
      $::env(CORNER) [get_full_name $pin] [driver_cell $pin] $arrival $slew $launch [expr {$launch - $arrival}] $hold_slack $setup_slack]
    incr count
  }
}
if {$count == 0} {
  error "pscch memory clocks: no memory clock pin found"
}

# Enables of the memory and read-data gates: worst setup and hold slack at their ENA pins
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set enables {}
foreach gate $gates {
  if {[regexp {\.u_(read|write|macro|data)_gate\.u_icg$} [get_full_name $gate]]} {
    lappend enables [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  }
}
if {[llength $enables] > 0} {
  set setup [find_timing_paths -to $enables -path_delay max -group_path_count 1]
  set hold [find_timing_paths -to $enables -path_delay min -group_path_count 1]
  puts [format "pscch memory clock %s: %d gate enables, setup %6.1f ps at %s, hold %6.1f ps at %s" $::env(CORNER) \
    [llength $enables] [get_property [lindex $setup 0] slack] [get_full_name [get_property [lindex $setup 0] endpoint]] \
    [get_property [lindex $hold 0] slack] [get_full_name [get_property [lindex $hold 0] endpoint]]]
}
puts "pscch memory clocks $::env(CORNER): $count pins"
