# Gaultheria-SRC functional ECO

# Applies the changed cones that scripts/eco_cones.py found (ECO_PATCH) to
# a revision's final database (ECO_INPUT). Every cell of that database
# stays where it is. New cells go into free sites near their logic, new
# flops join the nearest scan chains and the nearest leaf nets of the
# clock tree, and only the changed nets are repaired and routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $::env(ECO_LOG) w]
proc note {text} {
  puts "eco: $text"
  puts $::log $text
  flush $::log
}

# Targets in ps, above sign-off's +10, since this session times estimated
# wires.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 18.0}]
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 20.0}]

# starting state
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# Take out the fill, keeping each cell's place, so that new cells can use
# free sites. Fill that no new cell overlaps goes back under its own name.
set fill {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
note "took out [llength $fill] fill cells"


# patch
# Names from the netlist have plain brackets, and the database escapes them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set new_cells {}
set new_flops {}
set clock_sources [dict create]
set rewired_nets {}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "the database has no instance $name"
  }
  return $inst
}

proc eco_cell {name master_name} {
  global db block new_cells new_flops
  # Flops become scan flops of the same drive and flavour, as the floorplan
  # swaps them.
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    set master_name SDFHx${drive}_ASAP7_75t_$flavour
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "can't add $name, whose name is taken"
  }
  lappend new_cells $inst
  if {[string match SDFH* $master_name]} {
    lappend new_flops $inst
  }
}

proc eco_output {name pin net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
  }
  [[find_inst $name] findITerm $pin] connect $net
}

# Return the database net for a source of the patch: a new net, an old
# cell's output pin, or an input port behind its port buffer.
proc source_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $args 0]]
      }
    }
    pin {
      lassign $args name pin
      set inst [find_inst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name, a [[$inst getMaster] getName], has no pin $pin"
      }
      set net [$iterm getNet]
    }
    port {
      # An input port meets only its port buffer, or the hold buffer that
      # the clock tree stage put in front of that (HB*), so new logic
      # takes the port's signal from behind that first cell.
      set net [[$block findBTerm [lindex $args 0]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "input port [lindex $args 0] meets [llength $loads] cells, not one buffer"
      }
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "no net for $kind $args"
  }
  return $net
}

proc eco_input {name pin args} {
  [[find_inst $name] findITerm $pin] connect [source_net {*}$args]
}

proc eco_clock {name pin args} {
  dict set ::clock_sources $name [list $pin $args]
}

proc eco_rewire {name pin args} {
  set iterm [[find_inst $name] findITerm $pin]
  lappend ::rewired_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net {*}$args]
}

proc eco_port {name args} {
  error "the patch changes the output port $name, which this ECO doesn't handle"
}

if {[catch {source $::env(ECO_PATCH)} message]} {
  puts $::errorInfo
  error "the patch failed: $message"
}
note "added [llength $new_cells] cells, [llength $new_flops] of them flops, and rewired [llength $rewired_nets] endpoints"

# sweep
# Remove the gates that drive nothing any more, back through their inputs.
# Registers, macros and clock gates stay.
set removed {}
set work $rewired_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded || $driver eq ""} {
    continue
  }
  set master_name [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|DLL|ICG|fakeregfile)} $master_name]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
      lappend work $input
    }
  }
  lappend removed [list [$driver getName] $master_name]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
note "removed [llength $removed] gates that the change leaves dead"
foreach item [lsort $removed] {
  puts $log "  removed [lindex $item 0] [lindex $item 1]"
}

# placement
# Each new cell starts at the mean of the cells that it connects to, new
# ones included, and the legalizer then moves it to the nearest free site.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ([lsearch -exact $new_cells $peer] >= 0 && ![dict exists $placed $peer])} {
          continue
        }
        lassign [centre $peer] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "no place found for [$inst getName]"
  }
}

# clock
# Follow a clock net up through the tree's buffers and inverters, and
# return the port or clock gate that it comes from.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [list pin [$driver getName] GCLK]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Hang each new flop on the leaf net of the nearest flop that has the same
# clock root, so that the tree's cells stay as they are. A leaf net takes
# at most three new flops, since the tree's leaves drive about twelve
# sinks and one leaf would otherwise take most of the counter.
set leaf_limit 3
set leaf_added [dict create]
set leaf_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $leaf_of $net]} {
      dict set leaf_of $net [clock_root $net]
    }
  }
}
proc nearest_leaf {inst root} {
  global block
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e18
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || [lsearch -exact $::new_flops $other] >= 0} {
      continue
    }
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || [dict get $::leaf_of $net] ne $root} {
      continue
    }
    if {[dict exists $::leaf_added $net] && [dict get $::leaf_added $net] >= $::leaf_limit} {
      continue
    }
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}
foreach inst $new_cells {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {![dict exists $clock_sources $name]} {
    continue
  }
  lassign [dict get $clock_sources $name] pin source
  set kind [lindex $source 0]
  if {$kind eq "port"} {
    set root [list port [lindex $source 1]]
  } elseif {$kind eq "pin"} {
    set root [list pin [db_name [lindex $source 1]] [lindex $source 2]]
  } else {
    error "the clock of $name comes from a new net"
  }
  set leaf [nearest_leaf $inst $root]
  if {$leaf eq ""} {
    error "no leaf net of $root near $name"
  }
  [$inst findITerm $pin] connect $leaf
  dict incr leaf_added $leaf
  note "clock: $name on [$leaf getName]"
}

# scan
# Put each new flop into the chain link (two flops of its clock in a row)
# that it lengthens least, and write the chains again.
set chains {}
set input [open $::env(ECO_CHAINS) r]
foreach line [split [read $input] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign [split $line] chain position name clock
  while {[llength $chains] <= $chain} {
    lappend chains {}
  }
  lset chains $chain end+1 [list $position $name $clock]
}
close $input
foreach inst $new_flops {
  set name [$inst getName]
  set root [dict get $leaf_of [[$inst findITerm CLK] getNet]]
  if {[lindex $root 0] ne "port"} {
    error "$name is behind a clock gate, and the chains take it by port"
  }
  set clock [lindex $root 1]
  lassign [centre $inst] x y
  set best ""
  set best_cost 1e18
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      lassign [lindex $members $index] first_position first_name first_clock
      lassign [lindex $members [expr {$index + 1}]] next_position next_name next_clock
      if {$first_position eq "-" || $next_position eq "-" || $first_clock ne $clock || $next_clock ne $clock} {
        continue
      }
      set first [$block findInst $first_name]
      set next [$block findInst $next_name]
      # A synchronizer's first stage keeps its second stage next to it.
      if {[[$first findITerm QN] getNet] eq [[$next findITerm D] getNet]} {
        continue
      }
      lassign [centre $first] fx fy
      lassign [centre $next] nx ny
      set cost [expr {abs($fx - $x) + abs($fy - $y) + abs($nx - $x) + abs($ny - $y) - abs($fx - $nx) - abs($fy - $ny)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $chain $index]
      }
    }
  }
  if {$best eq ""} {
    error "no chain link on $clock for $name"
  }
  lassign $best chain index
  set next [$block findInst [lindex $chains $chain [expr {$index + 1}] 1]]
  set scan_input [$next findITerm SI]
  set link_net [$scan_input getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan]
    [$inst findITerm QN] connect $output
  }
  $scan_input disconnect
  $scan_input connect $output
  [$inst findITerm SI] connect $link_net
  # Share the next flop's scan enable net, which repair has buffered.
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set chains [lreplace $chains $chain $chain [linsert [lindex $chains $chain] [expr {$index + 1}] [list new $name $clock]]]
  note "scan: $name in chain $chain after [lindex $chains $chain $index 1], [format %.1f [expr {$best_cost / double($dbu)}]] um longer"
}
set output [open $::env(ECO_CHAINS_OUT) w]
puts $output "# chain position instance clock"
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set position 0
  foreach member [lindex $chains $chain] {
    lassign $member old_position name clock
    if {$old_position eq "-"} {
      puts $output "$chain - $name $clock"
    } else {
      puts $output "$chain $position $name $clock"
      incr position
    }
  }
  lappend lengths $position
}
close $output
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
note "scan: chains of $lengths flops"
if {$longest > 1.05 * $shortest} {
  error "chain lengths $shortest to $longest differ by more than 5%"
}

# Tie the new flops' supply pins and legalize the new cells, with every
# other cell locked.
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# repair
# Only the changed nets are repaired, by delay cells in front of their
# endpoints. The block's repair commands would stop on the old cells
# around them, and no old cell may change.
proc changed_nets {} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}
note "repair: [llength [changed_nets]] changed nets"
estimate_parasitics -placement

# Report the pins of changed nets over the slew target, 30% under the
# limit as in the flow, since routed wires read slower than this estimate.
set slew_target 224.0
proc slew_over {} {
  set names {}
  foreach net [changed_nets] {
    lappend names [$net getName]
  }
  set_max_transition $::slew_target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set over {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {$net ne "" && [lsearch -exact $names [get_full_name $net]] >= 0} {
        lappend over "$pin $slew"
      }
    }
  }
  return $over
}
# Buffer each changed net with a pin over the target. Its loads are taken
# in strips along x, at most 12 to a buffer placed at their centre, and the
# driver then sees only the buffers. A net that only new cells drive and
# load with few pins gets a stronger driver instead, where its function
# has one.
set buffer_cell BUFx4f_ASAP7_75t_R
set slew_buffers 0
proc stronger {master_name} {
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master_name -> function drive suffix flavour]} {
    return ""
  }
  foreach step {2 3 4 5 6} {
    if {$step > $drive} {
      set name ${function}x${step}${suffix}_ASAP7_75t_$flavour
      if {[[ord::get_db] findMaster $name] ne "NULL" && [llength [get_lib_cells -quiet */$name]]} {
        return $name
      }
    }
  }
  return ""
}
proc buffer_loads {net} {
  global block dbu buffer_cell slew_buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set groups [expr {([llength $loads] + 11) / 12}]
  set per [expr {([llength $loads] + $groups - 1) / $groups}]
  set sorted [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $sorted]} {incr first $per} {
    set group [lrange $sorted $first [expr {$first + $per - 1}]]
    set pins {}
    set sx 0
    set sy 0
    foreach load $group {
      lassign $load x y pin
      lappend pins $pin
      incr sx $x
      incr sy $y
    }
    set x [expr {double($sx) / [llength $group] / $dbu}]
    set y [expr {double($sy) / [llength $group] / $dbu}]
    set name eco_slew_$slew_buffers
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr slew_buffers
  }
}
foreach round {1 2 3} {
  set over [slew_over]
  note "slew, round $round: [llength $over] pins of changed nets over $slew_target ps"
  if {![llength $over]} {
    break
  }
  set nets {}
  foreach line $over {
    lappend nets [get_full_name [get_nets -of_objects [get_pins [lindex $line 0]]]]
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    set driver ""
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr fanout
      }
    }
    set master_name [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    if {$driver ne "" && ![dict exists $start_insts [$driver getName]] && $fanout <= 4 && [stronger $master_name] ne ""} {
      replace_cell [$driver getName] [stronger $master_name]
    } else {
      buffer_loads $net
    }
  }
  estimate_parasitics -placement
}
note "slew: $slew_buffers buffers"
foreach line [slew_over] {
  note "  still over: $line"
}

# Endpoints of the change: the inputs of new cells and the rewired pins,
# with every pin on a changed net.
proc changed_endpoints {} {
  set pins {}
  foreach net [changed_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL|ICG|fakeregfile)} [[$inst getMaster] getName]] \
          && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [lsort -unique $pins]
}

proc pin_slack {pin kind} {
  set value [get_property [get_pins $pin] [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
  if {$value eq "" || [string match *INF* $value]} {
    return 1e6
  }
  return $value
}

# Put delay cells in front of each endpoint under the hold target, one at
# a time, while its setup stays above the setup target.
set hold_cells 0
foreach pin [changed_endpoints] {
  for {set step 0} {$step < 8} {incr step} {
    set hold [pin_slack $pin hold]
    if {$hold >= $hold_target} {
      break
    }
    set cell [expr {$hold_target - $hold > 30 ? "HB4xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
    lassign [centre [$block findInst [file dirname $pin]]] x y
    set name eco_hold_$hold_cells
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    incr hold_cells
    if {[pin_slack $pin setup] < $setup_target} {
      note "hold: $pin stops at [format %.1f $hold] ps, since its setup would fall under the target"
      break
    }
  }
}
note "hold: $hold_cells delay cells"

set below {}
foreach pin [changed_endpoints] {
  set setup [pin_slack $pin setup]
  set hold [pin_slack $pin hold]
  if {$setup < $setup_target || $hold < $hold_target} {
    lappend below "$pin setup [format %.1f $setup] hold [format %.1f $hold]"
  }
}
note "estimated timing: [llength [changed_endpoints]] changed endpoints, [llength $below] under their targets"
foreach line $below {
  note "  $line"
}

foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# fill back
# The old fill goes back where no new cell stands, and new fill takes the
# gaps that are left.
set blocked {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend blocked [$inst getBBox]
  }
}
set back 0
set left_out {}
foreach item $fill {
  lassign $item name master_name x y orient
  set master [$db findMaster $master_name]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $blocked {
    if {$x < [$box xMax] && $x2 > [$box xMin] && $y < [$box yMax] && $y2 > [$box yMin]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend left_out $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr back
}
note "fill: [llength $fill] cells, $back back in place, [llength $left_out] left out under new cells"
set output [open $::env(ECO_FILL_OUT) w]
puts $output [join $left_out \n]
close $output

# the changed endpoints, for the timing record
set output [open $::env(ECO_ENDPOINTS_OUT) w]
puts $output [join [changed_endpoints] \n]
close $output

# What the frozen check may find changed: the new flops, which are new
# sinks of the clock tree, and the removed gates. Fill is not held by the
# check's placement item. The list goes into the ECO's sign-off
# configuration, with names as the check prints them.
set output [open $::env(ECO_EXCEPT_OUT) w]
puts $output "# generated by flow/eco_function.tcl in the ECO run (make eco-except)"
puts $output "except = \["
set names {}
foreach inst $new_flops {
  lappend names [$inst getName]
}
foreach item $removed {
  lappend names [lindex $item 0]
}
foreach name [lsort $names] {
  puts $output "  \"[string map {\\\[ \[ \\\] \]} $name]\","
}
puts $output "\]"
close $output

# The changed nets lose their wires, and their names go to the routing
# stage, which routes them alone.
set output [open $::env(ECO_NETS_OUT) w]
foreach net [changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $output [$net getName]
}
close $output
note "routing: [llength [changed_nets]] changed nets to route"
global_connect
close $log
orfs_write_db $::env(ECO_OUTPUT)
