# Gaultheria-SRC post-route ECO

# The routed database is read without the flow's SDC, since that SDC's
# port budgets refer to registers chosen after the clock tree: the ECO's
# SDC is that SDC with the reference registers chosen again on the routed
# wires (eco_reference.tcl).
set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]

# Targets in ps. Sign-off reads slack a few ps away from this session's
# extraction, so the ECO aims above the +10 ps that sign-off should show.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 13.0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 13.0}]
set spef $::env(RESULTS_DIR)/5_2_eco.spef

# Swaps and sizing work the worst endpoints one at a time, with a timing
# update per change, so they take at most this many endpoints a step and
# leave the rest to the buffering step.
set endpoint_limit 400

# Extract the routed wires and give each corner its own copy, since one
# read_spef for all corners left fast-corner hold 6 ps off sign-off's.
proc extract_routed {} {
  global spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}

# Path ends live only until the next search, so every figure is read from
# them at once.
proc worst_slack {delay scene} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc report_slacks {label} {
  foreach name [sta::scenes] {
    puts [format "eco: %-14s %-5s setup %7.2f ps  hold %7.2f ps" $label $name \
      [worst_slack max $name] [worst_slack min $name]]
  }
  set setup_count [llength [find_timing_paths -path_delay max -slack_max $::setup_target -group_path_count 100000 -endpoint_path_count 1]]
  set hold_count [llength [find_timing_paths -path_delay min -slack_max $::hold_target -group_path_count 100000 -endpoint_path_count 1]]
  puts "eco: $label: $setup_count setup and $hold_count hold endpoints below their targets"
}

# Return the worst setup or hold slack in ps through a pin, over every
# corner, so that each change is judged at its dominant corner.
proc pin_slack {pin kind} {
  if {[string first / $pin] < 0} {
    set object [get_ports $pin]
  } else {
    set object [get_pins $pin]
  }
  set value [get_property $object [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
  if {$value eq "" || [string match *INF* $value]} {
    return 1e6
  }
  return $value
}

# Return the name of the same cell in the next threshold flavour, slower
# (higher threshold) or faster, or nothing at the end of the range.
proc flavour_step {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  return $name
}

# Return the instances that drive a path's pins, from the endpoint back to
# the launch register, outside the clock network and the ports. A clock
# buffer, a clock gate or a delay cell of the tree clocks the launch of some
# paths and the capture of others, so a swap there is never judged by one
# endpoint: every driver of a CLOCK net is left out.
proc path_drivers {path_end} {
  set drivers {}
  foreach pin [[$path_end path] pins] {
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]] || [drives_clock $inst]} {
      continue
    }
    lappend drivers [list $instance [get_full_name $pin]]
  }
  return $drivers
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Return the pins whose worst slack covers every path through a cell: its
# output, and the drivers of its input nets, whose other loads see the
# swapped cell's input capacitance.
proc judged_pins {instance out_pin} {
  set pins [list $out_pin]
  foreach input [get_pins -quiet -of_objects [get_cells $instance] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend pins [get_full_name $driver]
    }
  }
  return [lsort -unique $pins]
}

# Return the endpoints of paths through any of the pins whose setup or hold
# slack is below its target, each with its slack in ps, at every corner.
proc endpoints_below {pins kind} {
  set target [set ::${kind}_target]
  set delay [expr {$kind eq "hold" ? "min" : "max"}]
  set objects [get_pins $pins]
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -through $objects -slack_max $target \
      -group_path_count 2000 -endpoint_path_count 1] {
    dict set found [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
  }
  return $found
}

# Swap a cell to another master and keep it if the worked endpoint (none
# for a slew fix) gained and no endpoint of a path through the cell or its
# input nets fell below its target, or below where it stood, in setup or
# hold. The pins' worst slacks
# are checked first, since they are cheap. The session's SDC leaves scan_en
# and test_mode free, so its paths are those of both modes.
proc try_swap {instance out_pin end_pin master fixing} {
  set old [get_property [get_cells $instance] ref_name]
  set pins [judged_pins $instance $out_pin]
  set before_end [expr {$end_pin eq "" ? 0 : [pin_slack $end_pin $fixing]}]
  set before {}
  foreach pin $pins {
    lappend before [pin_slack $pin setup] [pin_slack $pin hold]
  }
  set below_before [dict create setup [endpoints_below $pins setup] hold [endpoints_below $pins hold]]
  replace_cell $instance $master
  set kept [expr {$end_pin eq "" || [pin_slack $end_pin $fixing] > $before_end + 0.05}]
  foreach pin $pins {before_setup before_hold} $before {
    if {!$kept} {
      break
    }
    if {[pin_slack $pin setup] < min($::setup_target, $before_setup)
        || [pin_slack $pin hold] < min($::hold_target, $before_hold)} {
      set kept 0
    }
  }
  foreach kind {setup hold} {
    if {!$kept} {
      break
    }
    set earlier [dict get $below_before $kind]
    dict for {endpoint slack} [endpoints_below $pins $kind] {
      if {$endpoint eq $end_pin && $kind eq $fixing} {
        continue
      }
      if {![dict exists $earlier $endpoint] || $slack < [dict get $earlier $endpoint] - 0.05} {
        set kept 0
        break
      }
    }
  }
  if {$kept} {
    return 1
  }
  replace_cell $instance $old
  return 0
}

# Work each endpoint below its target at its worst corner, from the end of
# the path back, and stop once it reaches the target.
proc fix_by_swaps {fixing mode} {
  set target [set ::${fixing}_target]
  set delay [expr {$fixing eq "hold" ? "min" : "max"}]
  set work {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $target -group_path_count $::endpoint_limit -endpoint_path_count 1 -sort_by_slack] {
    lappend work [list [get_full_name [$path_end pin]] [path_drivers $path_end]]
  }
  set changed 0
  foreach item $work {
    lassign $item end_pin drivers
    foreach driver $drivers {
      if {[pin_slack $end_pin $fixing] >= $target} {
        break
      }
      lassign $driver instance out_pin
      set master [get_property [get_cells $instance] ref_name]
      if {$mode eq "vt"} {
        set candidates [flavour_step $master [expr {$fixing eq "hold" ? "slower" : "faster"}]]
      } else {
        set candidates [resize_candidates $instance $master $fixing]
      }
      foreach candidate $candidates {
        if {$candidate ne "" && [try_swap $instance $out_pin $end_pin $candidate $fixing]} {
          incr changed
          if {$mode eq "size"} {
            lappend ::resized $instance
          }
          break
        }
      }
    }
  }
  puts "eco: $fixing $mode: [llength $work] endpoints worked, $changed cells changed"
  return $changed
}

# Index the library's masters by function and flavour, from names such as
# AO21x2_ASAP7_75t_L, keeping only masters with the same pin names.
proc master_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

set drives [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[regexp {^(.*)x(\d+[a-z0-9]*)_ASAP7_75t_(SL|L|R)$} $name -> function drive flavour] \
        && ![string match *xp* $name] && ![string match *x1p* $name] && ![string match ICG* $name]} {
      dict lappend drives $function/$flavour $name
    }
  }
}

# Return the same function in the same flavour with the nearest narrower
# cell for hold, or the nearest wider one for setup. A wider cell is
# legalized with the buffers.
proc resize_candidates {instance master_name fixing} {
  if {![regexp {^(.*)x(\d+[a-z0-9]*)_ASAP7_75t_(SL|L|R)$} $master_name -> function drive flavour]} {
    return ""
  }
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set pins [master_pins $master]
  set found {}
  foreach name [dict get $::drives $function/$flavour] {
    set other [[ord::get_db] findMaster $name]
    if {$name eq $master_name || [master_pins $other] ne $pins || ![llength [get_lib_cells -quiet */$name]]} {
      continue
    }
    set other_width [$other getWidth]
    if {($fixing eq "hold" && $other_width < $width) || ($fixing eq "setup" && $other_width > $width)} {
      lappend found [list $other_width $name]
    }
  }
  set found [lsort -integer -index 0 $found]
  if {![llength $found]} {
    return ""
  }
  return [lindex $found [expr {$fixing eq "hold" ? "end" : 0}] 1]
}

# Record each net's pins, so that the nets that the edits touch can be
# routed again.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Write and read the ECO's SDC: the flow's SDC with each clock's port
# budgets referred to the register that the project SDC chooses at the
# fast corner on the routed wires, as sign-off does in its fast session.
proc read_eco_sdc {} {
  global spef
  set script [file join $::eco_dir eco_reference.tcl]
  set log $::env(LOG_DIR)/5_2_eco_reference.log
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec env ECO_SPEF=$spef $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script > $log 2>@1
  set references [dict create]
  set input [open $log r]
  foreach line [split [read $input] \n] {
    if {[regexp {^eco_reference: (\S+) (\S+) (.+)$} $line -> clock mean pin]} {
      dict set references $clock $pin
      puts "eco: port budgets of $clock refer to $pin (fast mean [format %.1f $mean] ps)"
    }
  }
  close $input
  set input [open $::env(RESULTS_DIR)/5_1_grt.sdc r]
  set lines [split [read $input] \n]
  close $input
  set output [open $::env(RESULTS_DIR)/5_2_eco.sdc w]
  set changed 0
  foreach line $lines {
    if {[regexp {get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock old]} {
      if {![dict exists $references $clock]} {
        error "eco_reference.tcl chose no reference register for $clock"
      }
      set line [string map [list "-reference_pin \[get_pins \{$old\}\]" \
        "-reference_pin \[get_pins \{[dict get $references $clock]\}\]"] $line]
      incr changed
    }
    puts $output $line
  }
  close $output
  if {!$changed} {
    error "the flow's SDC has no port delay with a reference register"
  }
  puts "eco: $changed port delays of the flow's SDC referred again in 5_2_eco.sdc"
  read_sdc $::env(RESULTS_DIR)/5_2_eco.sdc
}

# timing of the routed database
extract_routed
read_eco_sdc
set_propagated_clock [all_clocks]
report_slacks "routed"
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set ::resized {}

# Global routing follows every edit from here on, so that the touched nets
# get new guides.
global_route -start_incremental

# Swap the drivers of nets whose pins exceed the slew target to a faster
# flavour, where try_swap finds that no path through the driver falls below
# its setup or hold target. The
# target (ECO_SLEW_TARGET, ps) lies under the 320 ps limit, because sign-off
# read up to 306 ps on revision B's pins where this session's extraction
# found none over the limit. The violators come from the report, at every
# corner, against the target set as the design's limit for the report only.
set slew_target [expr {[info exists ::env(ECO_SLEW_TARGET)] ? $::env(ECO_SLEW_TARGET) : 275.0}]
proc fix_slew_by_swaps {} {
  set_max_transition $::slew_target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition 1e6 [current_design]
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [list [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin] $pin_name]
    }
  }
  set changed 0
  foreach driver [lsort -unique $drivers] {
    lassign $driver instance out_pin load_pin
    set master [get_property [get_cells $instance] ref_name]
    set faster [flavour_step $master faster]
    if {$faster eq ""} {
      continue
    }
    if {[try_swap $instance $out_pin "" $faster slew]} {
      incr changed
    }
  }
  puts "eco: slew: [llength [lsort -unique $drivers]] drivers of nets over $::slew_target ps, $changed swapped"
}

# Vt swaps first, slew, then setup before hold, since a setup swap can cost hold but a
# hold swap rarely costs setup. Swapped flavours share their layout, so no
# wire moves.
fix_slew_by_swaps
fix_by_swaps setup vt
fix_by_swaps hold vt
report_slacks "Vt swaps"

# Sizing and buffering move pins, and the block's detailed router then
# passes over the whole design again. On revision A (route 04) two touched
# nets led it into a full re-route with thousands of markers, so these
# steps run only when ECO_RESIZE is 1 and an endpoint is still below its
# floor (ECO_FLOOR, 10 ps) after the swaps.
set floor [expr {[info exists ::env(ECO_FLOOR)] ? $::env(ECO_FLOOR) : 10.0}]
set below_floor [llength [concat \
  [find_timing_paths -path_delay max -slack_max $floor -group_path_count 1] \
  [find_timing_paths -path_delay min -slack_max $floor -group_path_count 1]]]
set resize [expr {[info exists ::env(ECO_RESIZE)] && $::env(ECO_RESIZE)}]
puts "eco: $below_floor path groups below $floor ps after the swaps, sizing and buffering [expr {$resize ? "on" : "off"}]"
if {$resize && $below_floor} {
  # sizing next: weaker drivers on hold paths, stronger ones on setup paths
  fix_by_swaps hold size
  fix_by_swaps setup size
  report_slacks "sizing"

  # buffering last, for the hold endpoints that are left, with the xp67
  # hold buffers that the platform bars
  unset_dont_use [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_target -setup_margin $setup_target -max_buffer_percent 5
  report_slacks "buffering"
}

if {$resize && $below_floor} {
  # place the new and resized cells
  # Every other cell is locked, so that only the changed ones move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before [$inst getName]] \
        && [lsearch -exact $::resized [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Give the moved and new cells pin access points, as the flow does ahead of
  # global routing, or the router finds guides that miss their pins.
  set access_args {}
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  pin_access {*}$access_args

  # route the touched nets again
  set pins_after [net_pins]
  set touched {}
  dict for {name names} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
      lappend touched $name
    }
  }
  foreach instance $::resized {
    foreach iterm [[$block findInst $instance] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
  set touched [lsort -unique $touched]
  puts "eco: [llength $touched] nets to route again"
  if {[llength $touched]} {
    foreach name $touched {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
    foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
        VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
        REPAIR_PDN_VIA_LAYER -repair_pdn_vias DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
      if {[env_var_exists_and_non_empty $variable]} {
        lappend route_args $option $::env($variable)
      }
    }
    detailed_route {*}$route_args
    if {![design_is_routed]} {
      error "The ECO left nets unrouted."
    }
  }
}

# timing after the ECO
extract_routed
report_slacks "after ECO"

# write the changes
# extract_parasitics drops the router's patches from the database (min-area
# and end-of-line fixes), so a database written here breaks the routing
# rules. The swaps are written to a list instead, and eco_apply.tcl makes
# them on a fresh copy of the routed database. Only when cells moved is the
# database written here, and the routing check must then be read closely.
set swaps [open $::env(ECO_SWAPS) w]
if {$resize && $below_floor} {
  orfs_write_db $::env(ECO_OUTPUT)
  puts $swaps "# written by eco.tcl after sizing and buffering"
} else {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne $master} {
      puts $swaps [list $name $master]
    }
  }
}
close $swaps
