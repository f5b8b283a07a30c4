# Core outline of release 1.0 for the grade

# The common script counts the netlist's area (flops as their scan twins) and sizes a core for it. We
# keep its count, put release 1.0's core in place of its outline, and report where the grade starts.
source $::env(LAYOUT_DIR)/floorplan.tcl

lassign $::env(GRADE_CORE_SIZE_UM) core_width core_height
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "pscch grade outline: core %.3f x %.3f um, die %.3f x %.3f um (release 1.0), start utilization %.2f%%" \
  $core_width $core_height [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
