# Scan chain trace against the chain file

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# read the chain file, flops and lockup latches in order
set recorded {}
set file [open $::env(SCAN_CHAINS)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  # Split on spaces, since the names hold backslashes that a list would eat.
  set fields [split [string trim $line] " "]
  dict lappend recorded [lindex $fields 0] [lindex $fields 2]
}
close $file

# Follow a net through buffers and inverters to the next chain element.
# A scan input, a lockup latch's data pin or a scan output ends the step.
proc next_element {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match "SDFH*" $master]} {
        lappend found [list flop [$inst getName]]
      } elseif {$pin eq "D" && [string match "DLL*" $master]} {
        lappend found [list latch [$inst getName]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {block name} {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# walk every chain from its scan input
set failed 0
dict for {chain names} $recorded {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set traced {}
  set ended ""
  while {$ended eq ""} {
    set found [next_element $net]
    if {[llength $found] != 1} {
      set ended "broken after [llength $traced] elements: [llength $found] next elements"
      break
    }
    lassign [lindex $found 0] kind name
    if {$kind eq "port"} {
      set ended $name
      break
    }
    lappend traced $name
    if {[llength $traced] > [llength $names] + 8} {
      set ended "runs past the recorded length"
      break
    }
    set net [output_net $block $name]
  }
  if {$ended ne "scan_out\[$chain\]"} {
    puts "scan-trace: chain $chain FAILS, $ended"
    incr failed
  } elseif {$traced ne $names} {
    set position 0
    while {[lindex $traced $position] eq [lindex $names $position]} {
      incr position
    }
    puts "scan-trace: chain $chain FAILS, netlist order differs from the chain file at position $position\
      ([lindex $traced $position] against [lindex $names $position])"
    incr failed
  } else {
    puts "scan-trace: chain $chain matches the chain file, [llength $traced] elements to $ended"
  }
}

if {$failed} {
  puts "scan-trace: FAIL, $failed chains differ from the chain file"
  exit 1
}
puts "scan-trace: PASS, every chain matches the chain file"
exit 0
