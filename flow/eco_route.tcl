# Gaultheria-SRC ECO routing

# Routes the nets that the functional ECO changed (ECO_NETS) on its placed
# database, and leaves every other wire as it is.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Reports print names with plain brackets, and the database escapes them.
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "the database has no net $name"
  }
  return $net
}

set input [open $::env(ECO_NETS) r]
set changed [dict create]
foreach name [split [string trim [read $input]] \n] {
  dict set changed $name 1
}
close $input
puts "eco_route: [dict size $changed] changed nets"

# Nets beside the change are routed again too: every net whose routed
# guides on M1 to M3 come within 0.5 um of a new cell, where old wires
# can block the new pins, and the nets that an earlier attempt named
# (ECO_EXTRA_NETS). They lose their wires.
# New cells are binned on a 2 um grid, so that each guide is compared
# only with the cells in the bins that it covers.
set margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[string match eco* [$inst getName]] || [string match *race_* [$inst getName]]} {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $area x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend bins $bx,$by $area
      }
    }
  }
}
set beside [dict create]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M1 M2 M3}} {
      continue
    }
    set box [$guide getBox]
    set gx1 [$box xMin]
    set gy1 [$box yMin]
    set gx2 [$box xMax]
    set gy2 [$box yMax]
    set hit 0
    for {set bx [expr {$gx1 / $bin}]} {$bx <= $gx2 / $bin && !$hit} {incr bx} {
      for {set by [expr {$gy1 / $bin}]} {$by <= $gy2 / $bin && !$hit} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach area [dict get $bins $bx,$by] {
          lassign $area x1 y1 x2 y2
          if {$gx1 < $x2 && $gx2 > $x1 && $gy1 < $y2 && $gy2 > $y1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      dict set beside [$net getName] 1
      break
    }
  }
}
if {[info exists ::env(ECO_EXTRA_NETS)] && [file exists $::env(ECO_EXTRA_NETS)]} {
  set input [open $::env(ECO_EXTRA_NETS) r]
  foreach name [split [string trim [read $input]] \n] {
    # A pin that the router found without access names its net.
    if {[regexp {^(.+)/([^/]+)$} $name -> instance pin]} {
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
      }
      set name [[[$inst findITerm $pin] getNet] getName]
    } elseif {$name ne ""} {
      set name [[find_net $name] getName]
    }
    if {$name ne "" && ![dict exists $changed $name]} {
      dict set beside $name 1
    }
  }
  close $input
}
dict for {name value} $beside {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed $name 1
}
puts "eco_route: [dict size $beside] nets beside the change routed again"

# Give the new and moved cells pin access points, as the flow does ahead
# of global routing, or the router finds guides that miss their pins.
set access_args {}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
pin_access {*}$access_args

# Global routing gives every net guides, and the unchanged nets then lose
# theirs. The detailed router routes every net that has guides afresh, so
# a net without guides keeps its wires.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -allow_congestion
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && [llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts "eco_route: guides of $cleared unchanged nets cleared"

# Every net that keeps its wires is held while the router runs
# (flow/eco_hold.tcl).
source [file join [file dirname [info script]] eco_hold.tcl]
set held_nets [eco_hold $block $changed]

# An attempt may stop after ECO_ROUTE_ITERATIONS passes of the router.
# Where violations are left, the nets in them that kept their wires are
# written to ECO_EXTRA_NETS for the next attempt, which routes them again
# too, and ECO_ROUTE_STATUS says whether any were added.
set drc_report $::env(REPORTS_DIR)/5_5_eco_route_drc_$::env(ECO_ROUTE_ATTEMPT).rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -verbose 1]
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $option $::env($variable)
  }
}
if {[env_var_exists_and_non_empty ECO_ROUTE_ITERATIONS]} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
} elseif {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

eco_release $held_nets

# Each violation that the router left is read from its report. One that
# names a net routed here, or a new cell, touches the change: the held
# nets in it are routed again in the next attempt, and the ECO is routed
# only when none is left. One that names only held nets, supply nets and
# old cells lies between shapes that are the same as in release 1.1's
# final database, which passed sign-off's routing and drc checks. Most are
# spacing at clock nets, which the router holds to the clock tree's
# non-default rule and sign-off's routing check to the LEF's spacing
# (runs/eco-03.rst), and routing held nets again to mend them would move
# clock wires far from the change. They are counted and listed in the log,
# and left; sign-off's routing and drc checks judge the ECO's layout.
set routed [dict create]
dict for {name value} $changed {
  dict set routed [[find_net $name] getName] 1
}
set violations 0
set kept_only {}
set held [dict create]
if {[file exists $drc_report]} {
  set input [open $drc_report r]
  set type ""
  foreach line [split [read $input] \n] {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set touches 0
      set names {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          if {$name in {VDD VSS}} {
            continue
          }
          if {![catch {find_net $name} net]} {
            set name [$net getName]
          }
          if {[dict exists $routed $name]} {
            set touches 1
          } else {
            lappend names $name
          }
        } elseif {[regexp {^inst:(.+)$} $source -> name]} {
          if {[string match eco* $name] || [string match *race_* $name]} {
            set touches 1
          }
        }
      }
      if {$touches} {
        incr violations
        foreach name $names {
          dict set held $name 1
        }
      } else {
        lappend kept_only "$type: $sources"
      }
    }
  }
  close $input
}
puts "eco_route: [llength $kept_only] violations between kept shapes only, left:"
foreach entry $kept_only {
  puts "  $entry"
}
set status [open $::env(ECO_ROUTE_STATUS) w]
if {$violations} {
  set output [open $::env(ECO_EXTRA_NETS) a]
  foreach name [dict keys $held] {
    puts $output $name
  }
  close $output
  puts $status [expr {[dict size $held] ? "more" : "stalled"}]
  close $status
  error "$violations routing violations that touch the change left, [dict size $held] held nets are in them"
}
puts $status "routed"
close $status
if {![design_is_routed]} {
  error "The ECO left nets unrouted."
}

# fill the gaps that the new cells left
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(ECO_OUTPUT)
