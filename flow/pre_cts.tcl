# Gaultheria-SRC clock tree setup

# Estimate clock wires at M5's resistance. The platform's clock estimate
# (51 ohm/um) is more than twice what the tree is routed on.
set_wire_rc -clock -layer M5

# Take the register files' clock gates off the clock before the tree is
# built. The tree builder would give the register files a tree of their own,
# clocked well ahead of the registers, so post_cts.tcl hangs each gate on the
# register tree instead. Each clock pin keeps its gate's output net.
set ::regfile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 601 "[$inst getName]/$pin has no clock."
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
      utl::error FLW 602 "[$inst getName]/$pin is not driven by a clock gate of its own."
    }
    set clock [$gate findITerm CLK]
    lappend ::regfile_clock_pins [list [$inst getName] $pin [$gate getName] [[$clock getNet] getName]]
    $clock disconnect
  }
}
puts "Took the gates of [llength $::regfile_clock_pins] register file clock pins off the clock."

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
