# Before the clock tree: wire model and the memory clock gates
# Release 1.3 clocks every memory pin through a gate of its own. The step takes each gate's clock pin off
# its net, as release 1.0's step takes the memory pins, so that the tree builder neither puts the memories
# on a macro tree of their own nor balances the gates as registers; the step after the tree hangs each gate
# on the register tree. Hooks run inside a procedure, so the lists are global.

# Clock wires are routed from M4 up, mostly on M5, which has well under half the resistance
# of the platform's blanket clock estimate.
set_wire_rc -clock -layer M5

# The step after the tree hangs no memory pin itself
set ::memory_clock_pins {}

# The gate of a memory clock pin is the cell that drives its net, through buffers that repair may have put
# there. A memory pin without a gate stops the flow: release 1.3 has none.
proc memory_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return $driver
    }
    if {![regexp {^BUF} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set ::memory_gates {}
set memories [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? [$inst getName] : [continue]}
}]
foreach pin [get_pins -of_objects [get_cells $memories] -filter "direction == input"] {
  if {![get_property $pin is_clock]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set gate [memory_gate_of $iterm]
  if {$gate eq ""} {
    utl::error FLW 21 "[get_full_name $pin] has no clock gate of its own."
  }
  set clock_iterm [$gate findITerm CLK]
  set parent [$clock_iterm getNet]
  lappend ::memory_gates [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$gate getName] [$parent getName]]
  $clock_iterm disconnect
  puts "pscch clock: [$gate getName] ([[$gate getMaster] getName]) of [get_full_name $pin] taken off [$parent getName]"
}
puts "pscch clock: [llength $::memory_gates] memory clock gates taken off the tree"
