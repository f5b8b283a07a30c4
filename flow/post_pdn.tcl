# M8 straps, stack cleanup and the M7 reservation

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set core [$block getCoreArea]

# M7 track grid
set track_x [[$block findTrackGrid $m7] getGridX]
set track_pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
set track_start [lindex $track_x 0]

# M8 straps across the die, east-west
# With M8 in the grid definition, the grid builder will not stack a rail through an M8
# strap of its own net and reports each rail under a strap as an open channel (PDN-0179).
# So the builder makes the rails, M9 and the stacks, and we draw M8 and its vias to M9 here.
# An M8 strap runs right above a rail of its own net and is only 0.4 um wide, so the
# stacks of the rails beside it (0.27 um away, other net) keep their clearance. A wider
# strap would sit on whole rails of the other net and cut them off.
# M8 carries no signals, so the straps are as dense as those stacks allow: a VSS strap on
# every third VSS rail and a VDD strap three rows above it. The M9 straps alone, at
# 0.4 ohm a square, cannot spread the bump current sideways.
set strap_width [expr {round(0.4 * $dbu)}]
set strap_pitch [expr {round(1.62 * $dbu)}]
set rail_y ""
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "M2"} {
      if {$rail_y eq "" || [$box yCenter] < $rail_y} {
        set rail_y [$box yCenter]
      }
    }
  }
}

# Macro pins under the straps
# A strap runs straight across a macro only where it lies within 0.124 um of an M4 pin of
# its own net. The pins of the two nets alternate 0.384 um apart, so the stacks of the
# other net's pins then keep their 0.04 um clearance. Elsewhere the strap breaks 0.2 um
# short of the macro. About one strap in three of each net crosses every macro, which
# ties the stacks of the macro pins into the mesh.
set pin_window [expr {round(0.124 * $dbu)}]
set reach [expr {$strap_width / 2 + round(0.26 * $dbu)}]
set break_gap [expr {round(0.2 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pins {VSS {} VDD {}}
  foreach iterm [$inst getITerms] {
    set net_name [[$iterm getMTerm] getName]
    if {[dict exists $pins $net_name]} {
      foreach shape [$iterm getGeometries] {
        dict lappend pins $net_name [[lindex $shape 1] yCenter]
      }
    }
  }
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $pins]
}
set macros [lsort -integer -index 0 $macros]

# A piece of strap gets an array under every M9 strap of its net that it spans whole. A
# piece with none, such as the stub beside a macro flush with the core edge, is left out.
set m9_width [expr {round(1.6 * $dbu)}]
set m8_spans {VSS {} VDD {}}
foreach net_name {VSS VDD} {
  set m9_centers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box getDX] == $m9_width} {
        lappend m9_centers [$box xCenter]
      }
    }
  }
  set m9_centers [lsort -unique -integer $m9_centers]
  set first [expr {$rail_y + round(($net_name eq "VSS" ? 2.7 : 3.51) * $dbu)}]
  for {set y $first} {$y + $strap_width / 2 <= [$core yMax]} {incr y $strap_pitch} {
    set pieces {}
    set x [$die xMin]
    foreach macro $macros {
      lassign $macro x0 x1 y0 y1 pins
      if {$y + $reach <= $y0 || $y - $reach >= $y1} {
        continue
      }
      set offset ""
      foreach center [dict get $pins $net_name] {
        if {$offset eq "" || abs($center - $y) < $offset} {
          set offset [expr {abs($center - $y)}]
        }
      }
      if {$offset > $pin_window} {
        lappend pieces [list $x [expr {$x0 - $break_gap}]]
        set x [expr {$x1 + $break_gap}]
      }
    }
    lappend pieces [list $x [$die xMax]]
    foreach piece $pieces {
      lassign $piece x0 x1
      set columns [lmap m9_x $m9_centers {expr {$m9_x - $m9_width / 2 >= $x0 && $m9_x + $m9_width / 2 <= $x1 ? $m9_x : [continue]}}]
      if {$columns ne ""} {
        dict lappend m8_spans $net_name [list $x0 $x1 [expr {$y - $strap_width / 2}] [expr {$y + $strap_width / 2}] $columns]
      }
    }
  }
}

# Stacks of the grid builder
# Each stack is one via per layer pair plus small fill patches for the minimum area, and
# ends in a single V8 cut under its M9 strap. We gather every via and patch of the net
# within 0.2 um across and 0.06 um along of that cut, since the lower vias sit up to
# 0.032 um off it.
proc layer_box {box layer_name} {
  if {![$box isVia]} {
    if {[[$box getTechLayer] getName] eq $layer_name} {
      return [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    return {}
  }
  foreach part [$box getViaBoxes] {
    if {[[$part getTechLayer] getName] eq $layer_name} {
      return [list [$part xMin] [$part xMax] [$part yMin] [$part yMax]]
    }
  }
  return {}
}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc strap_near {area straps margin} {
  lassign $area x0 x1 y0 y1
  foreach strap $straps {
    lassign $strap left right bottom top
    if {$x0 < $right + $margin && $x1 > $left - $margin && $y0 < $top + $margin && $y1 > $bottom - $margin} {
      return $strap
    }
  }
  return {}
}

proc inside {area strap} {
  lassign $area x0 x1 y0 y1
  lassign $strap left right bottom top
  return [expr {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top}]
}

# What becomes of a stack
# A stack whose M7 landing falls on a reserved track goes. That happens where an M9 strap
# only partly covers a macro pin, because the one-cut stack is centred on the overlap.
# A stack that reaches within spacing of an M8 strap of the other net goes too.
# Under an M8 strap of its own net, the stack keeps its V7 landing inside the strap and
# loses its own V8 cut and M8 patch, because the strap's via array now joins M8 to M9 right
# there. Left in, that cut sits 0.017 um from the array's cuts or overlaps them, and the
# patch sticks out of the strap edge. A stack whose landing straddles the strap edge goes.
# Every rail and macro pin keeps the stacks of its other straps.
set m8_spacing [$m8 getSpacing]
set dropped 0
set merged 0
set gone {}
foreach net_name {VDD VSS} other {VSS VDD} {
  set own_spans [dict get $m8_spans $net_name]
  set other_spans [dict get $m8_spans $other]
  set tops {}
  set parts {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getWireShapeType] ne "FOLLOWPIN"} {
        if {[via_layers $box] eq {M8 M9}} {
          lappend tops $box
        }
        lappend parts $box
      } elseif {![$box isVia] && [$box getWireShapeType] eq "DRCFILL"} {
        lappend parts $box
      }
    }
  }
  set rows {}
  foreach box $parts {
    dict lappend rows [expr {[$box yCenter] / 100}] $box
  }
  foreach top $tops {
    if {[dict exists $gone $top]} {
      continue
    }
    set x [$top xCenter]
    set y [$top yCenter]
    set stack {}
    foreach bucket [list [expr {$y / 100 - 1}] [expr {$y / 100}] [expr {$y / 100 + 1}]] {
      if {![dict exists $rows $bucket]} {
        continue
      }
      foreach box [dict get $rows $bucket] {
        if {![dict exists $gone $box] && abs([$box xCenter] - $x) <= 200 && abs([$box yCenter] - $y) <= 60} {
          lappend stack $box
        }
      }
    }

    set landing ""
    set m8_area {}
    foreach box $stack {
      if {[$box isVia] && [via_layers $box] eq {M7 M8}} {
        set landing $box
      }
      set area [layer_box $box M8]
      if {$area eq ""} {
        continue
      }
      if {$m8_area eq ""} {
        set m8_area $area
      }
      lassign $m8_area x0 x1 y0 y1
      lassign $area x_low x_high y_low y_high
      set m8_area [list [expr {min($x0, $x_low)}] [expr {max($x1, $x_high)}] [expr {min($y0, $y_low)}] [expr {max($y1, $y_high)}]]
    }

    set index [expr {round(double([$landing xCenter] - $track_start) / $track_pitch)}]
    set drop [expr {$index % 3 == 0 || [strap_near $m8_area $other_spans $m8_spacing] ne ""}]
    set merge 0
    set strap [strap_near $m8_area $own_spans $m8_spacing]
    if {!$drop && $strap ne ""} {
      if {[inside [layer_box $landing M8] $strap]} {
        set merge 1
      } else {
        set drop 1
      }
    }

    foreach box $stack {
      if {$drop || ($merge && ($box eq $top || (![$box isVia] && [[$box getTechLayer] getName] eq "M8")))} {
        dict set gone $box 1
        odb::dbSBox_destroy $box
      }
    }
    incr dropped $drop
    incr merged $merge
  }
}

# Repeated stacks on the macro pins
# A stack is one cut a layer, about 46 ohm from M4 to M9, and a path bank draws several
# milliamps through the 44 pins of each net, so with one stack a pin the banks sat well
# below the grid around them. We repeat every stack left on a macro pin across the width
# that its pin and its M9 strap share, 0.15 um inside it. The copies stand three M7 tracks
# (0.192 um) apart, so like the stack itself they sit on free tracks and never on one
# kept for the modem. Where the stack still ends in its own V8 cut, the
# copies join it on an M8 bar along the pin and get a V8 cut each. Under an M8 strap of
# its own net they land on the strap like the stack itself.
set stack_step [expr {round(0.192 * $dbu)}]
set stack_margin [expr {round(0.15 * $dbu)}]
set cut89 [$tech findVia VIA89]
set repeated 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set bases {}
  set parts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m9 && [$box getDX] == $m9_width} {
          lappend straps [list [$box xMin] [$box xMax]]
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
          lappend parts $box
        }
      } elseif {[$box getWireShapeType] ne "FOLLOWPIN"} {
        if {[via_layers $box] eq {M4 M5}} {
          lappend bases $box
        }
        lappend parts $box
      }
    }
  }
  set rows {}
  foreach box $parts {
    dict lappend rows [expr {[$box yCenter] / 100}] $box
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach base $bases {
    lassign [$base getViaXY] x y
    set low ""
    foreach macro $macros {
      lassign $macro x0 x1 y0 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        foreach strap $straps {
          lassign $strap left right
          if {$x > $left && $x < $right} {
            set low [expr {max($x0, $left) + $stack_margin}]
            set high [expr {min($x1, $right) - $stack_margin}]
          }
        }
      }
    }
    if {$low eq ""} {
      continue
    }

    set stack {}
    set top ""
    foreach bucket [list [expr {$y / 100 - 1}] [expr {$y / 100}] [expr {$y / 100 + 1}]] {
      if {![dict exists $rows $bucket]} {
        continue
      }
      foreach box [dict get $rows $bucket] {
        if {abs([$box xCenter] - $x) > 200 || abs([$box yCenter] - $y) > 60} {
          continue
        }
        if {[$box isVia] && [via_layers $box] eq {M8 M9}} {
          set top $box
        } elseif {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
          lappend stack $box
        }
      }
    }

    set offsets {}
    for {set shift $stack_step} {$x + $shift <= $high} {incr shift $stack_step} {
      lappend offsets $shift
    }
    for {set shift -$stack_step} {$x + $shift >= $low} {incr shift -$stack_step} {
      lappend offsets $shift
    }
    foreach shift $offsets {
      foreach box $stack {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] via_x via_y
          odb::dbSBox_create $swire $via [expr {$via_x + $shift}] $via_y STRIPE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
            [expr {[$box xMax] + $shift}] [$box yMax] DRCFILL
        }
      }
      if {$top ne ""} {
        odb::dbSBox_create $swire $cut89 [expr {$x + $shift}] $y STRIPE
      }
      incr repeated
    }
    # The bar also covers the fill patch under the stack's own V8 cut, which reaches
    # 0.114 um west and 0.075 um east of it.
    if {$top ne "" && $offsets ne ""} {
      set first [expr {$x + min(0, [tcl::mathfunc::min {*}$offsets]) - round(0.114 * $dbu)}]
      set last [expr {$x + max(0, [tcl::mathfunc::max {*}$offsets]) + round(0.075 * $dbu)}]
      odb::dbSBox_create $swire $m8 $first [expr {$y - round(0.02 * $dbu)}] $last [expr {$y + round(0.02 * $dbu)}] DRCFILL
    }
  }
}

# M8 straps and their vias to M9
set via_name pscch_via89
set via [$block findVia $via_name]
if {$via eq "NULL"} {
  set via [odb::dbVia_create $block $via_name]
  $via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
  set params [$via getViaParams]
  $params setBottomLayer $m8
  $params setCutLayer [$tech findLayer V8]
  $params setTopLayer $m9
  $params setXCutSize 40
  $params setYCutSize 40
  # The deck wants the cuts 0.114 um apart, wider than the rule's 0.097.
  $params setXCutSpacing 74
  $params setYCutSpacing 74
  $params setNumCutRows 3
  $params setNumCutCols 14
  $params setXBottomEnclosure 39
  $params setYBottomEnclosure 66
  $params setXTopEnclosure 39
  $params setYTopEnclosure 66
  $via setViaParams $params
}
set m8_straps 0
set m89_vias 0
foreach net_name {VSS VDD} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach span [dict get $m8_spans $net_name] {
    lassign $span x0 x1 y0 y1 columns
    odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
    incr m8_straps
    foreach x $columns {
      odb::dbSBox_create $swire $via $x [expr {($y0 + $y1) / 2}] STRIPE
      incr m89_vias
    }
  }
}

source $::env(LAYOUT_DIR)/m7_reserve.tcl

puts "pscch grid: $m8_straps M8 strap pieces, $m89_vias M8-M9 via arrays, $dropped stacks dropped, $merged stacks ending on M8, $repeated stacks repeated on macro pins"

# Every supply shape must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS
