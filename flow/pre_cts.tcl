# Gaultheria-SRC clock tree setup

# Estimate clock wires at M5's resistance. The platform's clock estimate
# (51 ohm/um) is more than twice what the tree is routed on.
set_wire_rc -clock -layer M5

# Take the register files off the clock before the tree is built. The tree
# builder would give them a tree of their own, clocked well ahead of the
# registers, and post_cts.tcl hangs them on the register tree instead.
set ::regfile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 601 "[$inst getName]/$pin has no clock."
    }
    lappend ::regfile_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::regfile_clock_pins] register file clock pins off the clock."

# Upsize the clock gates. Each drives a subtree of 48 registers, and an
# ICGx1 there puts its own clock pin 150 ps ahead of the registers, which
# the enable paths lose from their setup slack.
set gates 0
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Upsized $gates clock gates to $::env(CLOCK_GATE_CELL)."
