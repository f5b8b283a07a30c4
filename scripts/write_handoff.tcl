# Hand-off views of the final layout: one corner or one mode a session
# (ODB_FILE, LIB_FILES, VIEW_DIR, and CORNER or MODE)

set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set view_dir $::env(VIEW_DIR)

read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

proc drop_stamp {path} {
  set stream [open $path]
  set lines [split [read -nonewline $stream] "\n"]
  close $stream
  set stream [open $path w]
  foreach line $lines {
    if {![regexp {generated-by:} $line]} {
      puts $stream $line
    }
  }
  close $stream
}

# Constraints of the release or grade (FUNC_SDC, SHIFT_SDC)
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/pscch_func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/pscch_shift.sdc"}]

# Constraints of a mode, as the block is signed off
# The port budgets count from the registers' mean clock arrival, so the parasitics are read
# ahead of the SDC, and once more after it, because a load set after read_spef is timed
# wrongly until the parasitics are read again.
if {[info exists ::env(MODE)]} {
  read_spef $view_dir/pscch_top_ss.spef
  set ::clock_tree_built 1
  source [expr {$::env(MODE) eq "func" ? $func_sdc : $shift_sdc}]
  set_propagated_clock [all_clocks]
  read_spef $view_dir/pscch_top_ss.spef
  write_sdc -no_timestamp $view_dir/pscch_top_$::env(MODE).sdc
  drop_stamp $view_dir/pscch_top_$::env(MODE).sdc
  exit
}

# Parasitics of the corner
# The platform's rules hold a single model (index 0), so SS and FF get the same extraction.
set corner [string tolower $::env(CORNER)]
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $view_dir/pscch_top_$corner.spef

# Timing model, alone with the libraries of its corner
# With both corners loaded, the fast model would take the slow clock-to-output.
read_spef $view_dir/pscch_top_$corner.spef
set ::clock_tree_built 1
source $func_sdc
set_propagated_clock [all_clocks]
read_spef $view_dir/pscch_top_$corner.spef
write_timing_model -library_name pscch_top_$corner $view_dir/pscch_top_$corner.lib
drop_stamp $view_dir/pscch_top_$corner.lib

if {$corner ne "ss"} {
  exit
}

# Netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/pscch_top.v

# Pin order by edge, from the final database
# West and east run north to south, south runs west to east, as at pin placement.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {west {} east {} south {} north {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend rows $edge [list [$bterm getName] $layer $x $y]
}
set stream [open $view_dir/pscch_pin_order.txt w]
puts $stream "# edge index pin layer x_um y_um"
dict for {edge entries} $rows {
  if {$edge in {south north}} {
    set entries [lsort -real -index 2 $entries]
  } else {
    set entries [lsort -real -decreasing -index 3 $entries]
  }
  set index 0
  foreach entry $entries {
    lassign $entry name layer x y
    puts $stream [format "%s %d %s %s %.3f %.3f" $edge $index $name $layer $x $y]
    incr index
  }
}
close $stream

# Abstract with the reserved M7 tracks open
# The reservation is an obstruction over each track in the database, to keep our router
# off it. The modem top must route there, so the reservation is left out of the abstract,
# and every other M7 obstruction is cut back to a wire's spacing from each reserved track.
set m7 [[ord::get_db_tech] findLayer M7]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set reserved {}
set track_index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$track_index % 3 == 0} {
    lappend reserved $x
  }
  incr track_index
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
  }
}
set full_lef $view_dir/pscch_top.full.lef
write_abstract_lef $full_lef

proc microns {value} {
  string trimright [string trimright [format %.4f [expr {double($value) / $::dbu}]] 0] .
}

set stream [open $full_lef]
set lines [split [read -nonewline $stream] "\n"]
close $stream
file delete $full_lef
set stream [open $view_dir/pscch_top.lef w]
set in_obstruction 0
set layer ""
set trimmed 0
foreach line $lines {
  if {[regexp {generated-by:} $line]} {
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {!$in_obstruction || $layer ne "M7" ||
      ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    puts $stream $line
    continue
  }
  set low [expr {round($x0 * $dbu)}]
  set high [expr {round($x1 * $dbu)}]
  set pieces {}
  foreach track $reserved {
    if {$track + $clearance <= $low || $track - $clearance >= $high} {
      continue
    }
    if {$track - $clearance > $low} {
      lappend pieces [list $low [expr {$track - $clearance}]]
    }
    set low [expr {$track + $clearance}]
  }
  if {$low < $high} {
    lappend pieces [list $low $high]
  }
  if {$pieces ne [list [list [expr {round($x0 * $dbu)}] $high]]} {
    incr trimmed
  }
  foreach piece $pieces {
    lassign $piece left right
    puts $stream "${indent}RECT  [microns $left] $y0 [microns $right] $y1 ;"
  }
}
close $stream
puts "pscch abstract: [llength $reserved] M7 tracks open, $trimmed M7 obstructions trimmed around them"
