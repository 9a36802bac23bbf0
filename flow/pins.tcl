# Gaultheria-SRC pin placement

# Pins are placed from revision A's width, so that revision B keeps every
# pin where it is. The east edge and the east 8% of the north and south
# edges stay empty.
set width_a $::env(BLOCK_WIDTH_A)
set height $::env(BLOCK_HEIGHT)
set east_limit [expr {0.92 * $width_a}]
set block [ord::get_db_block]

# Order a port's bits by bus index, so that a bus stays in sequence.
proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name -1]
}

proc compare_ports {a b} {
  lassign [port_key $a] base_a index_a
  lassign [port_key $b] base_b index_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  return [expr {$index_a - $index_b}]
}

proc ports_matching {pattern} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    utl::error FLW 501 "No port matches $pattern."
  }
  return [lsort -command compare_ports $names]
}

# Place a row of pins from a start point along one edge, one pitch apart,
# and return the coordinate after the last one.
proc place_pin_row {names edge start pitch} {
  set block [ord::get_db_block]
  set top [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set position $start
  foreach name $names {
    switch $edge {
      north { set layer M5; set location [list $position $top] }
      south { set layer M5; set location [list $position 0] }
      west { set layer M4; set location [list 0 $position] }
    }
    if {$layer eq "M5"} {
      set size {0.024 0.192}
    } else {
      set size {0.192 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    if {$edge eq "west"} {
      set position [expr {$position - $pitch}]
    } else {
      set position [expr {$position + $pitch}]
    }
  }
  return $position
}

# response links, north middle
# Centred at 46% of the width, over the gap between the middle record RAM
# pairs, and eight M5 tracks apart with a 1 um gap between links.
set link_pitch 0.384
set link_count [llength [ports_matching rsp*]]
set position [expr {0.46 * $width_a - ($link_count * $link_pitch + 3.0) / 2}]
foreach link {0 1 2 3} {
  set position [expr {[place_pin_row [ports_matching rsp${link}_*] north $position $link_pitch] + 1.0}]
}

# request, writeback and test ports, west
# Seven M4 tracks apart, from just below the bank band down to the south.
set west_pitch 0.336
set position [expr {0.60 * $height}]
set position [expr {[place_pin_row [ports_matching req_*] west $position $west_pitch] - 1.0}]
set position [expr {[place_pin_row [ports_matching wb_*] west $position $west_pitch] - 2.0}]
set test_ports [concat [ports_matching scan_en] [ports_matching test_mode] \
  [ports_matching scan_in*] [ports_matching scan_out*]]
set position [place_pin_row $test_ports west $position $west_pitch]
if {$position < 2.0} {
  utl::error FLW 502 "West pins run past the south-west corner ($position um)."
}

# clocks and resets, south centre
# Two microns apart, to keep the clocks away from their neighbours.
set position [expr {$width_a / 2 - 3.0}]
place_pin_row {core_rst_n core_clk cfg_clk cfg_rst_n} south $position 2.0

# completion and AXI4-Lite ports, south, east of the clocks
set south_pitch 0.384
set position [expr {0.52 * $width_a}]
set position [expr {[place_pin_row [ports_matching cpl_*] south $position $south_pitch] + 2.0}]
set position [place_pin_row [ports_matching axil_*] south $position $south_pitch]
if {$position > $east_limit} {
  utl::error FLW 503 "South pins run into the east 8% ($position um)."
}

# Check that every signal port has been placed.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    utl::error FLW 504 "Port [$bterm getName] has no place."
  }
}
puts "Placed [llength [$block getBTerms]] pins from a width of $width_a um."
