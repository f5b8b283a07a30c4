# Timing model of one corner against the block's own timing at that corner
# (ODB_FILE, SPEF_FILE, LIB_FILES, MODEL_FILE, CORNER)

# Liberty tables of the model, by pin, related pin, timing type, early or late, and table
proc read_model {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set templates {}
  set tables {}
  set stack {}
  set attributes {}
  foreach line $lines {
    if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{} $line -> group argument]} {
      lappend stack [list $group [string trim $argument {" }]]
      if {$group eq "timing"} {
        set attributes {related_pin "" timing_type "" sdf_cond 0}
      }
      set body ""
      continue
    }
    if {[regexp {^\s*\}} $line]} {
      lassign [lindex $stack end] group argument
      set stack [lrange $stack 0 end-1]
      set pin [lindex [lsearch -inline -index 0 $stack pin] 1]
      if {$group eq "lu_table_template"} {
        dict set templates $argument $body
      } elseif {[lindex $stack end 0] eq "timing" && $pin ne ""} {
        set rows [lmap row [regexp -all -inline {"[^"]*"} $body] {split [string trim $row {"}] ,}]
        set when [expr {[dict get $attributes sdf_cond] ? "early" : "late"}]
        dict set tables [list $pin [dict get $attributes related_pin] [dict get $attributes timing_type] $when $group] \
          [list $argument $rows]
      }
      continue
    }
    if {[regexp {^\s*(related_pin|timing_type)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
      dict set attributes $key $value
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      dict set attributes sdf_cond 1
    } elseif {[regexp {^\s*capacitance\s*:\s*([-\d.eE]+)} $line -> value] && [lindex $stack end 0] eq "pin"} {
      dict set tables [list [lindex $stack end 1] capacitance] $value
    } else {
      append body $line
    }
  }
  foreach {name body} $templates {
    set indices {}
    foreach axis {index_1 index_2} {
      if {[regexp "$axis\\(\"(\[^\"\]*)\"\\)" $body -> values]} {
        lappend indices [split $values ,]
      }
    }
    dict set templates $name $indices
  }
  return [list $templates $tables]
}

# Table value at a point, linear between the index points
proc interpolate {axis values point} {
  if {[llength $axis] == 1} {
    return [lindex $values 0]
  }
  set low 0
  while {$low < [llength $axis] - 2 && [lindex $axis [expr {$low + 1}]] < $point} {
    incr low
  }
  lassign [lrange $axis $low [expr {$low + 1}]] x0 x1
  lassign [lrange $values $low [expr {$low + 1}]] y0 y1
  expr {$y0 + ($point - $x0) / double($x1 - $x0) * ($y1 - $y0)}
}

proc model_value {key point_1 {point_2 ""}} {
  global templates tables
  if {![dict exists $tables $key]} {
    return ""
  }
  lassign [dict get $tables $key] template rows
  set indices [dict get $templates $template]
  if {[llength $indices] == 1} {
    return [interpolate [lindex $indices 0] [lindex $rows 0] $point_1]
  }
  set column [lmap row $rows {interpolate [lindex $indices 1] $row $point_2}]
  interpolate [lindex $indices 0] $column $point_1
}

set failures 0
proc compare {what model block {unit ps}} {
  global failures
  if {$model eq "" || $block eq ""} {
    puts [format "%-46s %10s %10s %8s  FAIL (missing)" $what $model $block ""]
    incr failures
    return
  }
  set difference [expr {$model - $block}]
  set tolerance [expr {$unit eq "ps" ? 2.0 : 0.02 * abs($block)}]
  set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-46s %10.2f %10.2f %8.2f  %s" $what $model $block $difference $verdict]
}

lassign [read_model $::env(MODEL_FILE)] templates tables

# The block, timed as the model was written: same corner, no port drivers, clock uncertainty
# left to the top
read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set ::env(VIEWS_WITHOUT_DRIVERS) 1
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/pscch_func.sdc"}]
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
# Once more, for the loads that the SDC set after the first read
read_spef $::env(SPEF_FILE)

set inputs {s_axis_tdata[0] clk_core s_axis_tvalid clk_core cfg_wdata[0] clk_cfg cfg_req clk_cfg}
set outputs {sci_data[0] clk_core sci_valid clk_core cfg_rdata[0] clk_cfg cfg_ack clk_cfg}
puts "timing model $::env(MODEL_FILE) against the block at $::env(CORNER)"
puts "tolerance: 2 ps on times, 2% on capacitance"
puts [format "%-46s %10s %10s %8s" arc model block difference]

# Input checks, at zero slew on the data and clock pins
# The block's OCV derates stay in: the top applies none to a check.
# Setup margin = data arrival - capture clock latency + library setup = period - slack.
# Hold margin = capture clock latency - data arrival + library hold = -slack.
foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set setup [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]
    set hold [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]
    compare "$port setup $edge to $clock" [model_value [list $port $clock setup_rising late ${edge}_constraint] 0 0] \
      [expr {$setup eq "" ? "" : $period - [get_property $setup slack]}]
    compare "$port hold $edge to $clock" [model_value [list $port $clock hold_rising late ${edge}_constraint] 0 0] \
      [expr {$hold eq "" ? "" : -[get_property $hold slack]}]
  }
}

# Clock pins: capacitance of the port's net
foreach clock {clk_core clk_cfg} {
  with_output_to_variable report [list report_net -digits 4 $clock]
  regexp {Total capacitance: [\d.]+-([\d.]+)} $report -> capacitance
  compare "$clock pin capacitance" [dict get $tables [list $clock capacitance]] $capacitance fF
}

# Delays at nominal: the top derates the model's arcs itself
unset_timing_derate

# Clock tree: latest and earliest arrival at the register clock pins, from the edge at the
# clock pin, at zero clock slew
foreach clock {clk_core clk_cfg} {
  set source [sta::get_port_pin [get_ports $clock]]
  foreach edge {rise fall} {
    set edge_time [get_property $source arrival_max_$edge]
    set latest ""
    set earliest ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {$late eq "" || $early eq ""} {
        continue
      }
      set late [expr {$late - $edge_time}]
      set early [expr {$early - $edge_time}]
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
    }
    compare "$clock clock tree $edge, latest" [model_value [list $clock "" max_clock_tree_path late cell_$edge] 0] $latest
    compare "$clock clock tree $edge, earliest" [model_value [list $clock "" min_clock_tree_path late cell_$edge] 0] $earliest
  }
}

# Clock to output, at zero clock slew, without and with an external load
# The model's load axis counts the pin's own capacitance, so the block gets the rest.
foreach {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}
foreach load {0 10} {
  foreach {port clock} $outputs {
    set_load $load [get_ports $port]
  }
  # A load set after the parasitics is timed only once they are read again.
  read_spef $::env(SPEF_FILE)
  foreach {port clock} $outputs {
    set period [get_property [get_clocks $clock] period]
    set total [expr {$load + [dict get $tables [list $port capacitance]]}]
    foreach edge {rise fall} {
      set late [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max]
      set early [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay min]
      compare "$clock to $port $edge, $load fF, late" [model_value [list $port $clock rising_edge late cell_$edge] 0 $total] \
        [expr {$late eq "" ? "" : $period - [get_property $late slack]}]
      compare "$clock to $port $edge, $load fF, early" [model_value [list $port $clock rising_edge early cell_$edge] 0 $total] \
        [expr {$early eq "" ? "" : [get_property $early slack]}]
    }
  }
}

if {$failures} {
  puts "FAIL: $failures figures of the $::env(CORNER) model differ from the block"
  exit 1
}
puts "PASS: the $::env(CORNER) model agrees with the block"
