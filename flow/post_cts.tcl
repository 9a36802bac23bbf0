# Gaultheria-SRC clock tree repair

set block [ord::get_db_block]

# Return the leaf nets of the tree below a root net, following buffers only,
# so that no register file lands behind a clock gate.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match *DFF* [[$inst getMaster] getName]] \
          || [string match SDF* [[$inst getMaster] getName]]} {
        set has_registers 1
      }
    }
    if {$has_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Return the centre of a box as {x y}.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the centre of a net's driver, or nothing for a port.
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [centre [[$iterm getInst] getBBox]]
    }
  }
  return {}
}

# Return the net that feeds the buffer driving a net.
proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  utl::error FLW 612 "No buffer drives [$net getName]."
}

# hang the register files' clock gates on the register tree
# A record RAM's gates take the clock of their bank's merge gate
# (REGFILE_CLOCK_PEER), so that the RAM is clocked one clock gate after that
# net, as the merge registers are, less the merge subtree's buffers. A gate
# fed from a net of the tree farther up was clocked up to 42 ps after the
# merge registers (its own delay is about 100 ps at the slow corner), and hold
# repair on the write data then cost the record loop about 230 ps of setup
# slack. The table RAMs' read gates are fed REGFILE_CLOCK_LEVELS levels above
# the register leaf nearest the pin. Their write gates are fed
# REGFILE_WRITE_LEVELS levels up through a buffer of their own: fed two levels
# up, table RAM 0 was clocked 39 ps after the intake registers that launch
# its write data, and the routed hold at its data pins fell to -0.6 ps at the
# fast corner. Each gate is placed beside its pin.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(REGFILE_CLOCK_BUFFER)]
set ::regfile_clock_buffers 0
set leaves_of [dict create]
foreach entry $::regfile_clock_pins {
  lassign $entry inst_name pin gate_name root_name
  if {![dict exists $leaves_of $root_name]} {
    set points {}
    foreach leaf [tree_leaves [$block findNet $root_name]] {
      set point [driver_point $leaf]
      if {[llength $point] == 2} {
        lappend points [list $leaf {*}$point]
      }
    }
    if {![llength $points]} {
      utl::error FLW 611 "No register leaf found below $root_name."
    }
    dict set leaves_of $root_name $points
  }

  # find the nearest leaf and the net above it
  set inst [$block findInst $inst_name]
  lassign [centre [[$inst findITerm $pin] getBBox]] x y
  set best {}
  set best_distance {}
  foreach point [dict get $leaves_of $root_name] {
    lassign $point leaf leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent $best
  for {set level 0} {$level < $::env(REGFILE_CLOCK_LEVELS)} {incr level} {
    set parent [net_above $parent]
  }
  set buffered 0
  if {[regexp {^(.*)\.u_records\.u_macro$} $inst_name -> bank]} {
    set peer [$block findInst $bank.$::env(REGFILE_CLOCK_PEER).u_cell]
    if {$peer eq "NULL" || [[$peer findITerm CLK] getNet] eq "NULL"} {
      utl::error FLW 613 "No clocked $::env(REGFILE_CLOCK_PEER) beside $inst_name."
    }
    set parent [[$peer findITerm CLK] getNet]
  } elseif {$pin eq "wclk"} {
    set parent $best
    for {set level 0} {$level < $::env(REGFILE_WRITE_LEVELS)} {incr level} {
      set parent [net_above $parent]
    }
    set buffered 1
  }

  # connect the gate and move it beside the pin
  set gate [$block findInst $gate_name]
  set master [$gate getMaster]
  set box [$inst getBBox]
  set step [expr {round(1.5 * $dbu)}]
  set gate_x [expr {$x - [$box xMin] < [$box xMax] - $x ? $x - $step - [$master getWidth] : $x + $step}]
  set gate_y [expr {$y - [$master getHeight] / 2}]
  if {$buffered} {
    incr ::regfile_clock_buffers
    set buffer [odb::dbInst_create $block $buffer_master regfile_clkbuf_$::regfile_clock_buffers]
    set net [odb::dbNet_create $block regfile_clknet_$::regfile_clock_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set buffer_x [expr {$gate_x < [$box xMin] ? $gate_x - [$buffer_master getWidth] : $gate_x + [$master getWidth]}]
    $buffer setLocation $buffer_x $gate_y
    $buffer setPlacementStatus PLACED
    set parent $net
  }
  [$gate findITerm CLK] connect $parent
  lassign [centre [$gate getBBox]] old_x old_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  puts [format "%-44s %s on %s, fed from %s, moved %.1f um" $inst_name $pin $gate_name [$parent getName] \
    [expr {double(abs($gate_x + [$master getWidth] / 2 - $old_x) + abs($gate_y + [$master getHeight] / 2 - $old_y)) / $dbu}]]
}
global_connect

# shorten long clock leaves
# The tree builder leaves some leaf drivers at an H-tree branch point far
# from their registers: one BUFx8 of bank 4's merge clock sat 38 um east of
# its 16 registers, which lie within 9 um of each other, and routed leaves
# of this kind reached 82 ps of clock slew at the slow corner (79 ps at TT,
# against 60) where the placement estimate read 51. Other leaves of gated
# subtrees have few registers spread over up to 68 um. For each leaf net
# whose half perimeter, driver included, exceeds CLOCK_SPLIT_HPWL (um):
#   - if its loads alone span more than the limit, its driver gets a clone on
#     the same input net, the loads are halved along the longer side, and
#     each driver moves to the centre of its half;
#   - otherwise the driver moves to the centre of its loads.
# A leaf is a net with at least one register; its other loads, such as the
# inverters of falling-edge registers, are shared alike. The level count is
# unchanged. The drivers are legalized at once, while the area around them
# still has room, and the distance that legalizing moved each is printed.
proc split_long_leaves {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set targets {}
  set split 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        lappend sinks $iterm
        if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
          set leaf 1
        }
      }
    }
    if {!$leaf || $driver eq "" || [llength $sinks] < 4
        || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set points {}
    foreach iterm $sinks {
      lassign [centre [[$iterm getInst] getBBox]] x y
      lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lassign [centre [$driver getBBox]] driver_x driver_y
    lappend xs $driver_x
    lappend ys $driver_y
    set net_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$net_span <= $limit} {
      continue
    }
    if {$width + $height <= $limit} {
      # move the driver to its loads
      set count [llength $points]
      set x [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}]
      set master [$driver getMaster]
      $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $driver setPlacementStatus PLACED
      lappend targets [list $driver $x $y $count]
      incr moved
      puts [format "Move %s: %d loads within %.1f um, driver %.1f um from their centre." [$net getName] $count \
        [expr {double($width + $height) / $dbu}] [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]]
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set groups [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
    incr ::clock_splits
    set clone [odb::dbInst_create $block [$driver getMaster] "clock_split_$::clock_splits"]
    set clone_net [odb::dbNet_create $block "clock_split_net_$::clock_splits"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach point [lindex $groups 1] {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    foreach inst [list $driver $clone] group $groups {
      set count [llength $group]
      set x [expr {round([::tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double($count))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double($count))}]
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend targets [list $inst $x $y $count]
    }
    incr split
    puts [format "Split %s: %d loads over %.1f um." [$net getName] [llength $points] \
      [expr {double($width + $height) / $dbu}]]
  }
  global_connect
  detailed_placement
  foreach target $targets {
    lassign $target inst x y count
    lassign [centre [$inst getBBox]] placed_x placed_y
    puts [format "  %-60s %2d loads, legalized %.2f um from their centre" [$inst getName] $count \
      [expr {double(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu}]]
  }
  return [list $split $moved]
}
# A half can still be longer than the limit, so the step repeats, at most
# three times.
set ::clock_splits 0
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [split_long_leaves $::env(CLOCK_SPLIT_HPWL)] split moved
  puts "Pass $pass: split $split and moved the driver of $moved clock leaves longer than $::env(CLOCK_SPLIT_HPWL) um."
  if {$split + $moved == 0} {
    break
  }
}

# time with the built tree
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# balance cfg_clk against core_clk
# The two clocks' rising edges are aligned at the ports, but cfg_clk's few
# registers get a short tree, about 200 ps ahead of core_clk's at the slow
# corner. Every crossing from cfg_clk to core_clk then needs that much hold
# delay. A chain of CFG_ROOT_STAGES buffers at cfg_clk's root moves its
# whole tree to core_clk's mean arrival. Eight BUFx4 stages left cfg_clk
# 4.9 ps ahead in a trial on revision A's placement.
set cfg_port [$block findBTerm cfg_clk]
set port_box [[lindex [$cfg_port getBPins] 0] getBBox]
set root_buffer [[ord::get_db] findMaster $::env(CFG_ROOT_BUFFER)]
for {set stage 1} {$stage <= $::env(CFG_ROOT_STAGES)} {incr stage} {
  set port_net [$cfg_port getNet]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block $root_buffer cfg_clk_delay_$stage]
  set net [odb::dbNet_create $block cfg_clk_delayed_$stage]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$port_box xMin] \
    [expr {[$port_box yMax] + round(1.5 * $dbu) + $stage * [$root_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement
puts "Put $::env(CFG_ROOT_STAGES) buffers at the root of cfg_clk."

# time again
# The port budgets need no new SDC, since each refers to a register's clock
# pin near its clock's mean arrival, and that pin moves with its tree.
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# repair setup and hold at both corners
# The platform bars the xp67 hold buffers with every other *xp* cell. They
# give far more delay for their area than BUF chains, so hold repair may
# use them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper

# legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
