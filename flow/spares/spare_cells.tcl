# Spare groups at their sites, tied low, ahead of scan stitching

namespace eval spares {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Function, master, count
  variable group_cells {
    inv    INVx2_ASAP7_75t_R   2
    inv    INVx2_ASAP7_75t_L   2
    buf    BUFx4_ASAP7_75t_R   1
    nand2  NAND2x1_ASAP7_75t_R 3
    nor2   NOR2x1_ASAP7_75t_R  3
    and2   AND2x2_ASAP7_75t_R  1
    or2    OR2x2_ASAP7_75t_R   1
    aoi22  AOI22x1_ASAP7_75t_R 2
    oai22  OAI22x1_ASAP7_75t_R 2
    xor2   XOR2x1_ASAP7_75t_R  1
    xnor2  XNOR2x1_ASAP7_75t_R 1
    sdff   SDFHx1_ASAP7_75t_R  2
  }
  variable tie_master TIELOx1_ASAP7_75t_R
  variable ties_per_group 2
  variable group_rows 3
}

proc spares::um {value} {
  variable dbu
  return [expr {double($value) / $dbu}]
}

# Spare flops take clk_core's port net, as the functional flops do before the tree, and scan_en's port net,
# from which the stitcher rebuilds the scan enable tree over every SE pin.
proc spares::port_net {port pin} {
  variable block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 40 "No net on port $port."
  }
  set net [$bterm getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      incr loads
    }
  }
  if {$pin eq "CLK" && $loads == 0} {
    utl::error FLW 41 "No scan flop is clocked straight from $port's net."
  }
  return $net
}

# Occupied spans by row
proc spares::occupy {y x0 x1} {
  variable occupied
  dict lappend occupied $y [list $x0 $x1]
}

proc spares::init_rows {} {
  variable block
  variable rows
  variable occupied
  variable row_height
  variable site_width
  variable blockages
  variable macros
  set rows {}
  set occupied {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict for {y spans} $rows {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        occupy $y [$box xMin] [$box xMax]
      }
    }
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict for {y spans} $rows {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        occupy $y [$box xMin] [$box xMax]
      }
    }
  }
}

# Site inside a macro, a blockage or no row
proc spares::site_blocked {x y} {
  variable blockages
  variable macros
  variable rows
  variable row_height
  foreach box [concat $macros $blockages] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  dict for {row_y spans} $rows {
    if {$y >= $row_y && $y < $row_y + $row_height} {
      foreach span $spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Row orientation of a free span, or empty
proc spares::span_free {y x0 x1} {
  variable rows
  variable occupied
  if {![dict exists $rows $y]} {
    return ""
  }
  set orient ""
  foreach span [dict get $rows $y] {
    lassign $span r0 r1 row_orient
    if {$x0 >= $r0 && $x1 <= $r1} {
      set orient $row_orient
      break
    }
  }
  if {$orient eq "" || ![dict exists $occupied $y]} {
    return $orient
  }
  foreach span [dict get $occupied $y] {
    lassign $span o0 o1
    if {$x0 < $o1 && $o0 < $x1} {
      return ""
    }
  }
  return $orient
}

# Group cells split over its rows
proc spares::group_layout {} {
  variable db
  variable group_cells
  variable tie_master
  variable ties_per_group
  variable group_rows
  set cells {}
  foreach {function master count} $group_cells {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $function $master]
    }
  }
  for {set k 0} {$k < $ties_per_group} {incr k} {
    lappend cells [list tielo $tie_master]
  }
  set numbered {}
  set seen {}
  foreach cell $cells {
    lassign $cell function master
    dict incr seen $function
    set m [$db findMaster $master]
    if {$m eq "NULL"} {
      utl::error FLW 42 "No master $master."
    }
    lappend numbered [list $function [dict get $seen $function] $master [$m getWidth]]
  }
  set widths [lrepeat $group_rows 0]
  set layout [lrepeat $group_rows {}]
  foreach cell [lsort -integer -decreasing -index 3 $numbered] {
    set row 0
    for {set r 1} {$r < $group_rows} {incr r} {
      if {[lindex $widths $r] < [lindex $widths $row]} {
        set row $r
      }
    }
    lset widths $row [expr {[lindex $widths $row] + [lindex $cell 3]}]
    set members [lindex $layout $row]
    lappend members $cell
    lset layout $row $members
  }
  return [list $layout $widths]
}

# Nearest free place for a group
proc spares::find_place {sx sy reach} {
  variable rows
  variable row_height
  variable site_width
  variable layout_widths
  variable group_rows
  set width [tcl::mathfunc::max {*}$layout_widths]
  set height [expr {$group_rows * $row_height}]
  set candidates {}
  foreach y0 [dict keys $rows] {
    set dy [expr {abs($y0 + $height / 2.0 - $sy)}]
    if {$dy <= $reach} {
      lappend candidates [list $y0 $dy]
    }
  }
  set best ""
  set best_distance 1e18
  set x_start [expr {int(round(($sx - $width / 2.0) / $site_width)) * $site_width}]
  set steps [expr {int($reach / $site_width)}]
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate y0 dy
    if {$dy >= $best_distance} {
      break
    }
    set stack {}
    for {set r 0} {$r < $group_rows} {incr r} {
      lappend stack [expr {$y0 + $r * $row_height}]
    }
    if {![dict exists $rows [lindex $stack end]]} {
      continue
    }
    for {set step 0} {$step <= $steps} {incr step} {
      set dx [expr {$step * $site_width}]
      if {$dx + $dy >= $best_distance} {
        break
      }
      foreach x [list [expr {$x_start + $dx}] [expr {$x_start - $dx}]] {
        set fits 1
        foreach y $stack w $layout_widths {
          if {[span_free $y $x [expr {$x + $w}]] eq ""} {
            set fits 0
            break
          }
        }
        if {$fits} {
          set best [list $x $y0]
          set best_distance [expr {$dx + $dy}]
          break
        }
      }
    }
  }
  return $best
}

# One group, tied and connected
proc spares::make_group {number x y0} {
  variable block
  variable db
  variable row_height
  variable layout
  variable ties_per_group
  variable clock_net
  variable scan_enable_net
  set prefix [format "spare_g%02d" $number]
  set insts {}
  set row_index 0
  foreach members $layout {
    set y [expr {$y0 + $row_index * $row_height}]
    set cx $x
    foreach cell $members {
      lassign $cell function index master width
      set row_orient [span_free $y $cx [expr {$cx + $width}]]
      if {$row_orient eq ""} {
        utl::error FLW 43 "${prefix}_${function}_${index} has no free place at ($cx, $y)."
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_${function}_${index}"]
      $inst setOrient $row_orient
      $inst setLocation $cx $y
      # FIRM, so that legalization moves the functional cells and keeps the group whole
      $inst setPlacementStatus FIRM
      occupy $y $cx [expr {$cx + $width}]
      lappend insts $inst
      set cx [expr {$cx + $width}]
    }
    incr row_index
  }

  # Ties, about half the inputs each
  set ties {}
  set tie_nets {}
  foreach inst $insts {
    if {[regexp {_tielo_(\d+)$} [$inst getName] -> index]} {
      set net [odb::dbNet_create $block "${prefix}_tie_$index"]
      [$inst findITerm L] connect $net
      lappend ties $inst
      lappend tie_nets $net
    }
  }
  if {[llength $tie_nets] != $ties_per_group} {
    utl::error FLW 44 "$prefix has [llength $tie_nets] ties."
  }
  set loads_per_tie [lrepeat [llength $tie_nets] 0]
  foreach inst $insts {
    if {[lsearch -exact $ties $inst] >= 0} {
      continue
    }
    set flop [regexp {^SDF} [[$inst getMaster] getName]]
    set inputs {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$flop} {
        switch -- $pin {
          D { lappend inputs $iterm }
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable_net }
          SI {}
          default { utl::error FLW 45 "Spare flop pin $pin has no rule." }
        }
      } else {
        lappend inputs $iterm
      }
    }
    set tie 0
    for {set k 1} {$k < [llength $tie_nets]} {incr k} {
      if {[lindex $loads_per_tie $k] < [lindex $loads_per_tie $tie]} {
        set tie $k
      }
    }
    foreach iterm $inputs {
      $iterm connect [lindex $tie_nets $tie]
    }
    lset loads_per_tie $tie [expr {[lindex $loads_per_tie $tie] + [llength $inputs]}]
  }
  return [list $insts $loads_per_tie]
}

proc spares::run {} {
  variable block
  variable dbu
  variable layout
  variable layout_widths
  variable clock_net
  variable scan_enable_net
  variable row_height
  variable site_width
  variable group_rows
  variable occupied

  set pitch [expr {int(round($::env(SPARE_PITCH_UM) * $dbu))}]
  set fine_pitch [expr {$pitch / 2}]
  set fine_units $::env(SPARE_FINE_UNITS)
  set fine_share $::env(SPARE_FINE_SHARE)
  set cover_limit [expr {int(round(($::env(SPARE_COVER_UM) - $::env(SPARE_COVER_MARGIN_UM)) * $dbu))}]

  init_rows
  lassign [group_layout] layout layout_widths
  set clock_net [port_net clk_core CLK]
  set scan_enable_net [port_net scan_en SE]
  set width [tcl::mathfunc::max {*}$layout_widths]
  set height [expr {$group_rows * $row_height}]

  # Coarse lattice, centred on the core
  # The outer rows and columns lie within a quarter pitch of the core's edges. A cell on an edge then lies no
  # farther from a site than one inside the lattice.
  set core [$block getCoreArea]
  set rows_count [expr {int(ceil(([$core dy] - $pitch / 2.0) / $pitch)) + 1}]
  set columns_count [expr {int(ceil(([$core dx] - $pitch / 2.0) / $pitch)) + 1}]
  set x_origin [expr {[$core xMin] + ([$core dx] - ($columns_count - 1) * $pitch) / 2}]
  set y_origin [expr {[$core yMin] + ([$core dy] - ($rows_count - 1) * $pitch) / 2}]
  set coarse {}
  for {set j 0} {$j < $rows_count} {incr j} {
    set y [expr {$y_origin + $j * $pitch}]
    for {set i -1} {$i <= $columns_count} {incr i} {
      set x [expr {$x_origin + $i * $pitch + ($j % 2) * $pitch / 2}]
      if {$x >= [$core xMin] && $x <= [$core xMax]} {
        lappend coarse [list $x $y coarse]
      }
    }
  }

  # Functional and control cells
  set unit_cells {}
  set functional {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend functional [concat $point [list [$inst getName]]]
    foreach unit $fine_units {
      if {[string first "$unit." [$inst getName]] == 0} {
        lappend unit_cells $point
        break
      }
    }
  }

  # Fine sites over the control units
  # A point of the half-pitch lattice is kept where its square holds, from the control units alone, a share of
  # the cells that a square holds at the mean density of the free core.
  set free_area [expr {double([$core dx]) * [$core dy]}]
  foreach box [concat $spares::macros $spares::blockages] {
    lassign $box x0 y0 x1 y1
    set free_area [expr {$free_area - double($x1 - $x0) * ($y1 - $y0)}]
  }
  set mean_tile [expr {[llength $functional] / $free_area * $fine_pitch * $fine_pitch}]
  set fine_min_cells [expr {int(ceil($fine_share * $mean_tile))}]
  set fine {}
  for {set j -1} {$j <= 2 * $rows_count} {incr j} {
    set y [expr {$y_origin + $j * $fine_pitch}]
    if {$y < [$core yMin] || $y > [$core yMax]} {
      continue
    }
    for {set i -2} {$i <= 2 * $columns_count + 1} {incr i} {
      set x [expr {$x_origin + $i * $fine_pitch + (abs($j) % 2) * $fine_pitch / 2}]
      if {$x < [$core xMin] || $x > [$core xMax]} {
        continue
      }
      if {[lsearch -exact $coarse [list $x $y coarse]] >= 0} {
        continue
      }
      set count 0
      foreach point $unit_cells {
        if {abs([lindex $point 0] - $x) <= $fine_pitch / 2 && abs([lindex $point 1] - $y) <= $fine_pitch / 2} {
          incr count
        }
      }
      if {$count >= $fine_min_cells} {
        lappend fine [list $x $y fine]
      }
    }
  }

  # Free sites first, then blocked ones
  # A blocked site moves to the nearest free rows, unless a kept group lies within half its own pitch of there.
  set kept {}
  set moved 0
  set fitted 0
  set dropped {}
  foreach pass {fit move} {
    foreach site [concat $coarse $fine] {
      lassign $site sx sy kind
      set own_pitch [expr {$kind eq "coarse" ? $pitch : $fine_pitch}]
      set blocked [site_blocked $sx $sy]
      if {($pass eq "fit") == $blocked} {
        continue
      }
      set place [find_place $sx $sy [expr {$pass eq "fit" ? $own_pitch / 2 : 2 * $pitch}]]
      if {$place eq ""} {
        if {$pass eq "fit"} {
          utl::error FLW 46 "No place for the group within half a pitch of the free site ($sx, $sy)."
        }
        lappend dropped [list $sx $sy $kind "no free rows within [expr {2 * $pitch / $dbu}] um"]
        continue
      }
      lassign $place px py
      set cx [expr {$px + $width / 2}]
      set cy [expr {$py + $height / 2}]
      if {$pass eq "move"} {
        set covered 0
        foreach other $kept {
          lassign $other ox oy
          if {abs($ox - $cx) + abs($oy - $cy) < $own_pitch / 2} {
            set covered 1
            break
          }
        }
        if {$covered} {
          lappend dropped [list $sx $sy $kind \
            [format "a kept site lies within %.1f um of its nearest free place" [expr {$own_pitch / 2.0 / $dbu}]]]
          continue
        }
        incr moved
      } else {
        incr fitted
      }
      set row_index 0
      foreach w $layout_widths {
        occupy [expr {$py + $row_index * $row_height}] $px [expr {$px + $w}]
        incr row_index
      }
      lappend kept [list $cx $cy $px $py $kind $sx $sy $pass]
    }
  }

  # Groups added for the cover
  # The worst cell beyond the cover, less a margin for legalization, gets a group beside it, until none is left.
  # Cells that global placement left over a macro or blockage are skipped, since legalization moves them out.
  set cover_points {}
  foreach point $functional {
    lassign $point x y
    set inside 0
    foreach box [concat $spares::macros $spares::blockages] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend cover_points $point
    }
  }
  set nearest [lrepeat [llength $cover_points] 1e18]
  set added 0
  set new_groups $kept
  while {1} {
    set worst -1
    set worst_index -1
    set index 0
    foreach point $cover_points best $nearest {
      lassign $point x y
      foreach entry $new_groups {
        lassign $entry cx cy px py
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best} {
          set best $distance
        }
      }
      lset nearest $index $best
      if {$best > $worst} {
        set worst $best
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $cover_limit} {
      break
    }
    lassign [lindex $cover_points $worst_index] x y name
    set place [find_place $x $y [expr {2 * $pitch}]]
    if {$place eq ""} {
      utl::error FLW 48 "No free place for a group near $name."
    }
    lassign $place px py
    set row_index 0
    foreach w $layout_widths {
      occupy [expr {$py + $row_index * $row_height}] $px [expr {$px + $w}]
      incr row_index
    }
    set entry [list [expr {$px + $width / 2}] [expr {$py + $height / 2}] $px $py cover $x $y cover]
    lappend kept $entry
    set new_groups [list $entry]
    incr added
    puts [format "pscch spares: %s at (%.3f, %.3f) lies %.2f um from every group: a group is added beside it" \
      $name [um $x] [um $y] [um $worst]]
  }

  # Groups, south to north and west to east
  foreach entry $kept {
    lassign $entry cx cy px py
    set row_index 0
    foreach w $layout_widths {
      set y [expr {$py + $row_index * $row_height}]
      set spans [dict get $occupied $y]
      set index [lsearch -exact $spans [list $px [expr {$px + $w}]]]
      dict set occupied $y [lreplace $spans $index $index]
      incr row_index
    }
  }
  set kept [lsort -integer -index 0 $kept]
  set kept [lsort -integer -index 1 $kept]
  set number 0
  set all_insts {}
  set max_loads 0
  set report_lines {}
  foreach entry $kept {
    lassign $entry cx cy px py kind sx sy pass
    incr number
    lassign [make_group $number $px $py] insts loads
    lappend all_insts {*}$insts
    set max_loads [tcl::mathfunc::max $max_loads {*}$loads]
    lappend report_lines [format "pscch spares: g%02d %s site (%.3f, %.3f) %s, group at (%.3f, %.3f), centre %.2f um away" \
      $number $kind [um $sx] [um $sy] [dict get {fit free move "blocked, moved" cover "for the cover"} $pass] \
      [um $px] [um $py] [um [expr {abs($cx - $sx) + abs($cy - $sy)}]]]
  }

  # Supplies before dont_touch
  # A dont_touch cell can no longer be connected, and the flops stay free because a dont_touch flop stops the
  # tree builder.
  global_connect
  set marked 0
  foreach inst $all_insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 47 "[$inst getName] has no supply on [[$iterm getMTerm] getName]."
      }
    }
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr marked
    }
  }

  # Cover at global placement
  set worst 0
  set worst_cell ""
  foreach point $functional {
    lassign $point x y name
    set best 1e18
    foreach entry $kept {
      lassign $entry cx cy px py
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best} {
        set best $distance
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell [format "%s at (%.3f, %.3f)" $name [um $x] [um $y]]
    }
  }

  foreach line $report_lines {
    puts $line
  }
  foreach entry $dropped {
    lassign $entry sx sy kind reason
    puts [format "pscch spares: %s site (%.3f, %.3f) blocked, dropped: %s" $kind [um $sx] [um $sy] $reason]
  }
  set area 0
  foreach inst $all_insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  puts [format "pscch spares: %d coarse and %d fine sites (at least %d control cells in a fine square, %.2f of the mean %.1f)" \
    [llength $coarse] [llength $fine] $fine_min_cells $fine_share $mean_tile]
  puts [format "pscch spares: %d groups (%d at free sites, %d moved, %d added for the cover), %d sites dropped" \
    [llength $kept] $fitted $moved $added [llength $dropped]]
  puts [format "pscch spares: %d cells, %.3f um2, %d dont_touch, at most %d loads on a tie" \
    [llength $all_insts] [expr {$area / double($dbu) / $dbu}] $marked $max_loads]
  puts [format "pscch spares: cover at global placement, every functional cell within %.2f um of a whole group, worst %s" \
    [um $worst] $worst_cell]
}

spares::run
