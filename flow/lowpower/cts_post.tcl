# After the clock tree: memory clock gates on the register tree, then release 1.0's step
# (clk_cfg insertion, trunk rule, port budgets, repair at both corners, scan_en tree)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc gate_net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    }
  }
  return ""
}

# Nets of one branch, from its root through buffers only, so every net has the root's polarity
proc gate_branch_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

estimate_parasitics -placement

# Memory clock gates on the register tree
# Each gate goes just outside its memory's pin edge, where detailed placement legalizes it, and hangs on
# the net of its branch that brings the memory pin closest to 50 ps ahead of the mean clock arrival of the
# registers that launch into the memory's inputs, the lead of release 1.0's memory pins. The gate's own delay is first taken as 90 ps
# (an ICGx4 into a memory pin at SS) to rank the nets by arrival; the four best ranked, and the branch's
# root unless it is a clock port's net, are then tried in turn with the gate in place, and the one whose
# memory pin arrives nearest the aim is kept, an early pin before a late one, and none with a slow slew at
# the gate.
set lead 50.0
set first_delay 90.0
set tries 4
set max_gate_slew 200.0
set gates {}
foreach entry $::memory_gates {
  lassign $entry inst_name pin_name gate_name parent_name
  set inst [$block findInst $inst_name]
  set gate [$block findInst $gate_name]
  set root [$block findNet $parent_name]
  set pin_box [[$inst findITerm $pin_name] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nets [gate_branch_nets $root]

  # The registers that launch into the memory's inputs, and their mean clock arrival
  set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  set data_inputs [lmap pin $inputs {expr {[get_property $pin is_clock] ? [continue] : $pin}}]
  set register_arrivals {}
  foreach start [get_fanin -to $data_inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend register_arrivals [get_property $start arrival_max_rise]
    }
  }
  if {[llength $register_arrivals] == 0} {
    utl::error FLW 22 "no register launches into $inst_name."
  }
  set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

  set macro_box [$inst getBBox]
  set offset [expr {3 * $dbu}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $offset - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $offset}]
  }
  set y [expr {min($pin_y, [$macro_box yMax] - $offset)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend gates [list $inst_name $pin_name $gate $root $nets $mean]
}

set port_nets [lmap bterm [$block getBTerms] {expr {[$bterm getNet] eq "NULL" ? [continue] : [$bterm getNet]}}]

proc hang_gate {gate net} {
  set clock_iterm [$gate findITerm CLK]
  if {[$clock_iterm getNet] ne "NULL"} {
    $clock_iterm disconnect
  }
  $clock_iterm connect $net
}

foreach entry $gates {
  lassign $entry inst_name pin_name gate root nets mean
  set aim [expr {$mean - $lead}]
  set ranked {}
  foreach net $nets {
    set arrival [gate_net_arrival $net]
    if {$arrival ne ""} {
      lappend ranked [list [expr {abs($arrival + $first_delay - $aim)}] $net]
    }
  }
  set candidates [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {lindex $item 1}]
  if {[lsearch -exact $candidates $root] < 0} {
    lappend candidates $root
  }
  # A clock port's own net is left to the top's driver: a gate there would add its wire to the port's load
  set candidates [lmap net $candidates {expr {$net in $port_nets ? [continue] : $net}}]
  if {[llength $candidates] == 0} {
    utl::error FLW 23 "no net of the tree is left to try for [$gate getName]."
  }
  set best ""
  set best_score 1e9
  foreach net $candidates {
    hang_gate $gate $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
    set slew [get_property [sta::db_to_sta_pin [$gate findITerm CLK]] slew_max_rise]
    # A late pin costs hold at every memory input; an early one only setup into the memory. A net whose
    # slew at the gate's clock pin passes 200 ps is taken only if no other is tried: the clock pins' limit
    # is 320 ps at SS.
    set score [expr {$arrival > $aim ? 2.0 * ($arrival - $aim) : $aim - $arrival}]
    if {$slew > $max_gate_slew} {
      set score [expr {$score + 1e6}]
    }
    puts [format "pscch clock: try %-44s on %-28s pin at %6.1f ps, aim %6.1f ps, slew at the gate %5.1f ps" \
      [$gate getName] [$net getName] $arrival $aim $slew]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  hang_gate $gate $best
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach entry $gates {
  lassign $entry inst_name pin_name gate root nets mean
  set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  set gate_arrival [get_property [sta::db_to_sta_pin [$gate findITerm CLK]] arrival_max_rise]
  set slew [get_property [get_pins $inst_name/$pin_name] slew_max_rise]
  puts [format "pscch clock: %-34s %-5s gate %-44s on %-28s delay %5.1f ps, pin at %6.1f ps (slew %5.1f), launching registers' mean %6.1f ps, lead %5.1f ps" \
    $inst_name $pin_name [$gate getName] [[[$gate findITerm CLK] getNet] getName] [expr {$arrival - $gate_arrival}] $arrival $slew $mean [expr {$mean - $arrival}]]
}

# Release 1.0's step, which finds no memory pin of its own to hang
source $::env(LAYOUT_DIR)/cts_post.tcl
