# VDD reinforcement along the east edge and over the path banks and the survivor memory

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set cut89 [$tech findVia VIA89]

proc pdn_m8_box {box} {
  if {![$box isVia]} {
    if {[[$box getTechLayer] getName] eq "M8"} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return {}
  }
  foreach part [$box getViaBoxes] {
    if {[[$part getTechLayer] getName] eq "M8"} {
      return [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
    }
  }
  return {}
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {^u_decoder\.u_(bank_\d+|survivor_ram)\.u_macro$} [$inst getName]]} {
    lappend macros $inst
  }
}
set area_x0 [$die xMax]
foreach inst $macros {
  set area_x0 [expr {min($area_x0, [[$inst getBBox] xMin])}]
}
set area_x0 [expr {$area_x0 - round(1.0 * $dbu)}]

# Supply shapes east of the first macro
# VSS M8 shapes, wires and via pads, go into buckets of 0.1 um in y, and so do the V8
# cuts of VDD.
set m9_width [expr {round(1.6 * $dbu)}]
set m9_straps {VDD {} VSS {}}
set m8_straps {}
foreach net [list $vdd $vss] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box getDX] == $m9_width} {
        dict lappend m9_straps [$net getName] [list [$box xMin] [$box xMax]]
        continue
      }
      if {[$box xMax] < $area_x0} {
        continue
      }
      set area [pdn_m8_box $box]
      if {$area ne "" && $net eq $vss} {
        for {set bucket [expr {[lindex $area 1] / 100}]} {$bucket <= [lindex $area 3] / 100} {incr bucket} {
          lappend vss_m8($bucket) $area
        }
      } elseif {$area ne "" && ![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        lappend m8_straps $area
      }
      if {$net eq $vdd && [$box isVia]} {
        foreach part [$box getViaBoxes] {
          if {[[$part getTechLayer] getName] eq "V8"} {
            set cut_y [expr {([$part yMin] + [$part yMax]) / 2}]
            lappend v8_cuts([expr {$cut_y / 100}]) [list [expr {([$part xMin] + [$part xMax]) / 2}] $cut_y]
          }
        }
      }
    }
  }
}

# East edge strap
# The modem's VDD bumps over the east edge sit 4 um off the die, and the last strap under
# their pads is VSS, so the banks along that edge would draw all their VDD current
# sideways through M8 from the bump column 40 um west. A VDD strap between the last VSS strap and
# the die edge takes that feed. It keeps 1.0 um from the VSS strap, as the deck wants beside
# a wide wire, which leaves it 0.632 um wide: power_sources.py needs --strap-width 0.6 to
# put feed points on it. It becomes a VDD pin like the other straps.
set wide_spacing [expr {round(1.0 * $dbu)}]
set last_edge 0
set last_net ""
dict for {net_name straps} $m9_straps {
  foreach strap $straps {
    if {[lindex $strap 1] > $last_edge} {
      set last_edge [lindex $strap 1]
      set last_net $net_name
    }
  }
}
set edge_strap {}
if {$last_net eq "VSS" && [$die xMax] - $last_edge - $wide_spacing >= round(0.5 * $dbu)} {
  set edge_strap [list [expr {$last_edge + $wide_spacing}] [$die xMax]]
  lassign $edge_strap x0 x1
  set swire [odb::dbSWire_create $vdd ROUTED]
  odb::dbSBox_create $swire $m9 $x0 [$die yMin] $x1 [$die yMax] STRIPE
  set pin [odb::dbBPin_create [lindex [$vdd getBTerms] 0]]
  odb::dbBox_create $pin $m9 $x0 [$die yMin] $x1 [$die yMax]
  $pin setPlacementStatus FIRM
  dict lappend m9_straps VDD $edge_strap
}

# M8 bars along the VDD pins
# Each VDD pin of a macro gets an M8 bar up to 0.48 um tall along the macro, carried on to
# the die edge where the macro is flush with the core. The bar keeps 0.12 um from any VSS
# M8, so it narrows beside the VSS stacks of the neighbouring pins and is left out next to
# a VSS strap that crosses the macro. A pin that a VDD strap already covers gets none.
# The pin's own stacks end inside the bar.
set m8_spacing [expr {round(0.12 * $dbu)}]
set bar_half [expr {round(0.24 * $dbu)}]
set bar_least [expr {round(0.1 * $dbu)}]
set bar_inset [expr {round(0.05 * $dbu)}]
set cut_half [expr {round(0.02 * $dbu)}]
set core_right [[$block getCoreArea] xMax]
set bar_wire [odb::dbSWire_create $vdd ROUTED]
set bars {}
foreach inst $macros {
  set box [$inst getBBox]
  set macro_x0 [$box xMin]
  set macro_x1 [$box xMax]
  set bar_x0 [expr {$macro_x0 + $bar_inset}]
  set bar_x1 [expr {$macro_x1 >= $core_right && $edge_strap ne "" ? [$die xMax] : $macro_x1 - $bar_inset}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "VDD"} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      set y [[lindex $shape 1] yCenter]
      set covered 0
      foreach area $m8_straps {
        lassign $area x0 y0 x1 y1
        if {$y0 <= $y - $cut_half && $y1 >= $y + $cut_half && $x0 <= $macro_x0 && $x1 >= $macro_x1} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }

      set half $bar_half
      for {set bucket [expr {($y - $bar_half - $m8_spacing) / 100}]} {$bucket <= ($y + $bar_half + $m8_spacing) / 100} {incr bucket} {
        if {![info exists vss_m8($bucket)]} {
          continue
        }
        foreach area $vss_m8($bucket) {
          lassign $area x0 y0 x1 y1
          if {$x1 + $m8_spacing <= $bar_x0 || $x0 - $m8_spacing >= $bar_x1} {
            continue
          }
          if {$y0 >= $y} {
            set half [expr {min($half, $y0 - $m8_spacing - $y)}]
          } elseif {$y1 <= $y} {
            set half [expr {min($half, $y - $y1 - $m8_spacing)}]
          } else {
            set half 0
          }
        }
      }
      if {$half >= $bar_least} {
        set bar [list $bar_x0 [expr {$y - $half}] $bar_x1 [expr {$y + $half}]]
        odb::dbSBox_create $bar_wire $m8 {*}$bar STRIPE
        lappend bars $bar
      }
    }
  }
}

# V8 cuts
# Each bar gets cuts to every VDD M9 strap above it, and each VDD M8 strap that runs under
# the edge strap gets cuts to it. Cuts stand in rows 0.114 um apart about the centre line
# of the M8 wire, 0.114 um apart along a row, and 0.114 um clear of the single cuts that
# the stacks end in. The deck wants that pitch for V8, wider than the via rule's 0.097.
set cut_pitch [expr {round(0.114 * $dbu)}]
set targets [lmap bar $bars {list $bar [dict get $m9_straps VDD]}]
if {$edge_strap ne ""} {
  lassign $edge_strap strap_x0 strap_x1
  foreach area $m8_straps {
    lassign $area x0 y0 x1 y1
    if {$x0 <= $strap_x0 && $x1 >= $strap_x1} {
      lappend targets [list $area [list $edge_strap]]
    }
  }
}
set cut_wire [odb::dbSWire_create $vdd ROUTED]
set cut_count 0
foreach target $targets {
  lassign $target area straps
  lassign $area wire_x0 wire_y0 wire_x1 wire_y1
  set center [expr {($wire_y0 + $wire_y1) / 2}]
  set rows [list $center]
  for {set row 1} {$center + $row * $cut_pitch + $cut_half * 2 <= $wire_y1} {incr row} {
    lappend rows [expr {$center + $row * $cut_pitch}] [expr {$center - $row * $cut_pitch}]
  }
  foreach strap $straps {
    lassign $strap strap_x0 strap_x1
    set x0 [expr {max($wire_x0, $strap_x0) + $cut_half * 2}]
    set x1 [expr {min($wire_x1, $strap_x1) - $cut_half * 2}]
    if {$x1 < $x0} {
      continue
    }
    set count [expr {($x1 - $x0) / $cut_pitch + 1}]
    set first [expr {($x0 + $x1) / 2 - ($count - 1) * $cut_pitch / 2}]
    foreach cut_y $rows {
      set near {}
      for {set bucket [expr {($cut_y - $cut_pitch) / 100}]} {$bucket <= ($cut_y + $cut_pitch) / 100} {incr bucket} {
        if {[info exists v8_cuts($bucket)]} {
          lappend near {*}$v8_cuts($bucket)
        }
      }
      for {set column 0} {$column < $count} {incr column} {
        set cut_x [expr {$first + $column * $cut_pitch}]
        set clear 1
        foreach cut $near {
          lassign $cut other_x other_y
          if {abs($other_x - $cut_x) < $cut_pitch && abs($other_y - $cut_y) < $cut_pitch} {
            set clear 0
            break
          }
        }
        if {$clear} {
          odb::dbSBox_create $cut_wire $cut89 $cut_x $cut_y STRIPE
          incr cut_count
        }
      }
    }
  }
}

puts "pscch grid: [expr {$edge_strap eq "" ? "no" : "a"}] VDD strap on the east edge, [llength $bars] M8 bars on the VDD pins of [llength $macros] macros, $cut_count V8 cuts added"

check_power_grid -net VDD
