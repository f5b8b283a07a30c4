# Release 1.5 on release 1.4's final layout: the deadline-missed flag from spare cells, in metal and vias alone

# Libraries by corner
define_corners {*}$::env(CORNERS) typical
foreach corner [concat $::env(CORNERS) typical] {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Release 1.4's layout and its parasitics
set ::clock_tree_built 1
read_db $::env(ECO2_SOURCE_ODB)
read_sdc $::env(ECO2_SOURCE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![file exists $::env(ECO2_SPEF)]} {
  utl::error FLW 70 "No parasitics at $::env(ECO2_SPEF)."
}
foreach corner [concat $::env(CORNERS) typical] {
  read_spef -corner $corner $::env(ECO2_SPEF)
}

proc report_state {label} {
  puts "pscch eco2: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before"

# Cells and connections of 1.4
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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

# The cones
# scripts/eco_cone.py wrote them from the gate module's netlist: sources (register outputs, the spare flops'
# QN and the one cut net), gates in order from their inputs, and targets (D pins).
set sources {}
set gates {}
set targets {}
set stream [open $::env(ECO2_CONES)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    source { lappend sources [lrange $line 1 end] }
    gate { lappend gates [lrange $line 1 end] }
    target - spare_target { lappend targets $line }
    default { utl::error FLW 71 "Unreadable cone line: $line" }
  }
}
close $stream

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 72 "No instance $name in release 1.4's layout."
  }
  return $inst
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc um {value} {
  format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc clean_name {name} {
  string map {[ _ ] {} . _} [string trim $name _]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set iterm
  }
}
proc base_master {name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $name {}
}

# Spare inventory
# A spare is free while every input (a flop's D alone) sits on a tie net of the spare groups.
set spare_pattern {^spare_g([0-9]+)_([a-z0-9]+)_([0-9]+)$}
proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [driver $net]
  expr {$source ne "NULL" && [regexp {^spare_g[0-9]+_tielo_[0-9]+$} [$source getName]]}
}
proc spare_inputs {inst} {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return [list [$inst findITerm D]]
  }
  signal_inputs $inst
}
set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp $spare_pattern [$inst getName] -> group function index] || $function eq "tielo"} {
    continue
  }
  set free 1
  foreach iterm [spare_inputs $inst] {
    if {![on_tie $iterm]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares [base_master [[$inst getMaster] getName]] $inst
  }
}
puts "pscch eco2: free spares by master:"
dict for {master insts} $free_spares {
  puts [format "  %-10s %4d" $master [llength $insts]]
}

proc nearest_spare {master x y} {
  upvar free_spares free_spares
  set best NULL
  set best_distance 0
  if {![dict exists $free_spares $master]} {
    utl::error FLW 73 "No free spare $master is left."
  }
  foreach inst [dict get $free_spares $master] {
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance ||
        ($distance == $best_distance && [$inst getName] < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 73 "No free spare $master is left."
  }
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
  return $best
}

# Sources in the layout
# Register outputs go by name. The cut net is the one that the read data register's D pin takes today,
# and the guards stop the fix on any layout where that pin is not fed by one plain gate.
set layout_net {}
set source_place {}
set spare_roles {}
foreach entry $sources {
  lassign $entry net kind name pin
  switch $kind {
    register {
      set iterm [[instance $name] findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        utl::error FLW 74 "$name has no connected output $pin in release 1.4's layout."
      }
      dict set layout_net $net [$iterm getNet]
      dict set source_place $net [center [instance $name]]
    }
    spare_flop {
      dict set spare_roles $name qn $net
    }
    d_net {
      set inst [instance $name]
      if {![string match SDF* [[$inst getMaster] getName]]} {
        utl::error FLW 75 "$name is no scan flop."
      }
      set cut [[$inst findITerm $pin] getNet]
      if {$cut eq "NULL" || [$cut isSpecial]} {
        utl::error FLW 75 "$name/$pin has no signal net."
      }
      set drivers [lmap iterm [$cut getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}]
      set loads [lmap iterm [$cut getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
      if {[llength $drivers] != 1 || [llength [$cut getBTerms]] != 0} {
        utl::error FLW 75 "[$cut getName] at $name/$pin has [llength $drivers] drivers and [llength [$cut getBTerms]] ports."
      }
      set gate [[lindex $drivers 0] getInst]
      if {[regexp {^(SDF|DFF|ASYNC|ICG|TIE|DLL|DHL)} [[$gate getMaster] getName]] || [regexp $spare_pattern [$gate getName]]} {
        utl::error FLW 75 "[$cut getName] is driven by [$gate getName] ([[$gate getMaster] getName]), not by a plain gate."
      }
      if {[llength $loads] != 1} {
        utl::error FLW 75 "[$cut getName] has [llength $loads] loads; $name/$pin should be its only one."
      }
      dict set layout_net $net $cut
      dict set source_place $net [center $inst]
      puts "pscch eco2: $net is [$cut getName], from [$gate getName] ([[$gate getMaster] getName]) to $name/$pin"
    }
    default {
      utl::error FLW 71 "Unknown source kind $kind."
    }
  }
}

# The fix's middle is the median of its register sources. A source more than 30 um from it gets a spare
# buffer beside it, so the long branch loads neither the register nor its present paths.
set xs [lsort -integer [lmap {net place} $source_place {lindex $place 0}]]
set ys [lsort -integer [lmap {net place} $source_place {lindex $place 1}]]
set site_x [lindex $xs [expr {[llength $xs] / 2}]]
set site_y [lindex $ys [expr {[llength $ys] / 2}]]
puts "pscch eco2: the fix's middle at ([um $site_x], [um $site_y]) um"
set branch_distance [expr {30 * $dbu}]
set branches {}
dict for {net place} $source_place {
  lassign $place x y
  if {abs($x - $site_x) + abs($y - $site_y) > $branch_distance} {
    set buffer [nearest_spare BUFx4 $x $y]
    dict set branches $net $buffer
    dict set source_place $net [center $buffer]
    puts "pscch eco2: $net, [um [expr {abs($x - $site_x) + abs($y - $site_y)}]] um out, behind [$buffer getName]"
  }
}

# Gate places
# Each gate and spare flop starts at the fix's middle and moves to the mean of what it connects to, with the
# sources held still. Flops are bound first, then each gate in order from its inputs, to the nearest free
# spare of its master, and the rest settle again around what is bound.
set node_nets {}
foreach entry $gates {
  set connections [lassign $entry name cell]
  dict set node_nets $name [lmap connection $connections {lindex [split $connection =] 1}]
}
foreach entry $targets {
  lassign $entry kind name pin net
  if {$kind eq "spare_target"} {
    dict set spare_roles $name d $net
    dict set node_nets "flop:$name" [list $net [dict get $spare_roles $name qn]]
  }
}
set net_ends {}
dict for {node nets} $node_nets {
  foreach net $nets {
    dict lappend net_ends $net $node
  }
}
foreach entry $targets {
  lassign $entry kind name pin net
  if {$kind eq "target"} {
    dict set source_place "target:$name" [center [instance $name]]
    dict lappend net_ends $net "target:$name"
  }
}
dict for {net place} $source_place {
  if {![string match target:* $net]} {
    dict lappend net_ends $net $net
  }
}
set place {}
dict for {node nets} $node_nets {
  dict set place $node [list $site_x $site_y]
}
proc end_place {end} {
  upvar place place source_place source_place
  if {[dict exists $place $end]} {
    return [dict get $place $end]
  }
  dict get $source_place $end
}
proc settle {rounds} {
  upvar node_nets node_nets net_ends net_ends place place source_place source_place bound bound
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {node nets} $node_nets {
      if {[dict exists $bound $node]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach net $nets {
        foreach end [dict get $net_ends $net] {
          if {$end eq $node} {
            continue
          }
          lassign [end_place $end] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        dict set place $node [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}
set bound {}
settle 40
dict for {role nets} $spare_roles {
  lassign [dict get $place "flop:$role"] x y
  set flop [nearest_spare SDFHx1 $x $y]
  dict set bound "flop:$role" $flop
  dict set place "flop:$role" [center $flop]
}
settle 40
set node_master {}
dict for {role nets} $spare_roles {
  dict set node_master "flop:$role" SDFHx1
}
foreach entry $gates {
  set connections [lassign $entry name cell]
  dict set node_master $name [base_master $cell]
  lassign [dict get $place $name] x y
  set spare [nearest_spare [base_master $cell] $x $y]
  dict set bound $name $spare
  dict set place $name [center $spare]
  settle 10
}

# Rebinding
# A gate bound early took its spare before its neighbours had places. Each pass frees every spare in turn and
# binds it again to the nearest free spare of its master, from the mean of its connections as bound now,
# until a pass changes nothing.
proc connection_mean {node} {
  upvar node_nets node_nets net_ends net_ends place place source_place source_place
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net [dict get $node_nets $node] {
    foreach end [dict get $net_ends $net] {
      if {$end ne $node} {
        lassign [end_place $end] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
for {set pass 1} {$pass <= 20} {incr pass} {
  set moves 0
  dict for {node master} $node_master {
    set spare [dict get $bound $node]
    dict lappend free_spares $master $spare
    lassign [connection_mean $node] x y
    set choice [nearest_spare $master $x $y]
    if {$choice ne $spare} {
      incr moves
    }
    dict set bound $node $choice
    dict set place $node [center $choice]
  }
  puts "pscch eco2: rebinding pass $pass moved $moves spares"
  if {$moves == 0} {
    break
  }
}
dict for {role nets} $spare_roles {
  dict set layout_net [dict get $nets qn] [[[dict get $bound "flop:$role"] findITerm QN] getNet]
}

# Binding table
set stream [open $::env(REPORTS_DIR)/eco2_binding.txt w]
set used [open $::env(RESULTS_DIR)/used_spares.txt w]
puts $stream [format "%-14s %-22s %-22s %8s %8s %9s  %s" gate master spare x_um y_um load_um loads]
puts $used "# Spare cells that release 1.5 uses, written by the fix's layout stage (eco/eco2/layout.tcl)"
puts $used "# instance master gate distance_um (to the farthest load)"
proc load_ends {net node} {
  upvar net_ends net_ends
  lmap end [dict get $net_ends $net] {if {$end eq $node} continue; set end}
}
set farthest 0
dict for {node spare} $bound {
  lassign [center $spare] x y
  set loads {}
  set distance 0
  if {[string match flop:* $node]} {
    set outputs [list [dict get $spare_roles [string range $node 5 end] qn]]
  } else {
    set entry [lsearch -inline -index 0 $gates $node]
    set outputs {}
    foreach connection [lrange $entry 2 end] {
      lassign [split $connection =] pin net
      if {$pin eq "Y"} {
        lappend outputs $net
      }
    }
  }
  foreach net $outputs {
    foreach end [load_ends $net $node] {
      lassign [end_place $end] lx ly
      set distance [expr {max($distance, abs($lx - $x) + abs($ly - $y))}]
      lappend loads $end
    }
  }
  set farthest [expr {max($farthest, $distance)}]
  puts $stream [format "%-14s %-22s %-22s %8s %8s %9s  %s" $node [[$spare getMaster] getName] [$spare getName] \
    [um $x] [um $y] [um $distance] [join $loads ,]]
  puts $used "[$spare getName] [[$spare getMaster] getName] $node [um $distance]"
}
dict for {net buffer} $branches {
  lassign [center $buffer] x y
  set distance 0
  set loads [load_ends $net $net]
  foreach end $loads {
    lassign [end_place $end] lx ly
    set distance [expr {max($distance, abs($lx - $x) + abs($ly - $y))}]
  }
  puts $stream [format "%-14s %-22s %-22s %8s %8s %9s  %s" "branch:$net" [[$buffer getMaster] getName] [$buffer getName] \
    [um $x] [um $y] [um $distance] [join $loads ,]]
  puts $used "[$buffer getName] [[$buffer getMaster] getName] branch:$net [um $distance]"
}
close $stream
close $used
puts "pscch eco2: [dict size $bound] spares bound and [dict size $branches] branch buffers, the farthest load [um $farthest] um away"

# Edits
# The incremental route starts ahead of the first edit, so that it sees every rewired net.
source $::env(LAYOUT_DIR)/global_route_pre.tcl
global_route -start_incremental

set used_spares [concat [dict values $bound] [dict values $branches]]
foreach spare $used_spares {
  $spare setDoNotTouch 0
}
foreach spare $used_spares {
  foreach iterm [spare_inputs $spare] {
    if {![on_tie $iterm]} {
      utl::error FLW 76 "[$spare getName]/[[$iterm getMTerm] getName] is not on a tie."
    }
    $iterm disconnect
  }
}

proc gate_net {net} {
  upvar layout_net layout_net
  if {![dict exists $layout_net $net]} {
    dict set layout_net $net [odb::dbNet_create [ord::get_db_block] "eco2_[clean_name $net]"]
  }
  dict get $layout_net $net
}
dict for {net buffer} $branches {
  [$buffer findITerm A] connect [dict get $layout_net $net]
  set branch [odb::dbNet_create $block "eco2_branch_[clean_name $net]"]
  [$buffer findITerm Y] connect $branch
  dict set layout_net $net $branch
}
foreach entry $gates {
  set connections [lassign $entry name cell]
  set spare [dict get $bound $name]
  foreach connection $connections {
    lassign [split $connection =] pin net
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 77 "[$spare getName] has no pin $pin for gate $name."
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [gate_net $net]
  }
}
foreach entry $targets {
  lassign $entry kind name pin net
  if {$kind eq "spare_target"} {
    set iterm [[dict get $bound "flop:$name"] findITerm $pin]
  } else {
    set iterm [[instance $name] findITerm $pin]
    $iterm disconnect
  }
  $iterm connect [gate_net $net]
  puts "pscch eco2: [[$iterm getInst] getName]/$pin takes [[gate_net $net] getName]"
}

# No cell may have moved, changed or come and gone.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "pscch eco2: cell $name is new or changed"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
  utl::error FLW 78 "$changed cells changed, [llength [$block getInsts]] against [dict size $cells_before]."
}

# Wires of touched nets
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
}
puts "pscch eco2: [llength $touched] nets routed again"
set stream [open $::env(REPORTS_DIR)/eco2_touched_nets.txt w]
puts $stream [join [lsort $touched] "\n"]
close $stream
global_route -end_incremental

# New paths at global route
estimate_parasitics -global_routing
set new_nets [get_nets [lmap entry $targets {[gate_net [lindex $entry 3]] getName}]]
report_checks -path_delay max -through $new_nets -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through $new_nets -digits 1
report_state "after, from global-route estimates"

# Routing
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.rpt

# The final report stage takes the database from here, writes the DEF ahead of extraction and streams the GDS.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
