# Broken floorplan for the floorplan check

# The check must fail each of these items on the copy that this script
# writes from the placed database.
# expect: keep-out: routing
# expect: keep-out: empty
# expect: pins: placed and on layers
# expect: pins: completion
# expect: macros: legal
# expect: macros: floorplan
# expect: supply pins
# expect: scan: flops swapped
# expect: scan: chains

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Breaking a copy of $::env(CHECK_ODB)"

# open M5 over the keep-out
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
    puts "removed the keep-out's M5 obstruction"
    break
  }
}

# move a cell into the keep-out
set width_a $::env(BLOCK_WIDTH_A)
set height $::env(BLOCK_HEIGHT)
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {round(0.40 * $width_a * $dbu)}] [expr {round($height / 2 * $dbu)}]
    puts "moved [$inst getName] into the keep-out"
    break
  }
}

# move a completion pin to the east edge
set port [$block findBTerm cpl_valid]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [$block getDieArea]
set y [expr {[$die yMax] / 2}]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 192}] $y [$die xMax] [expr {$y + 24}]
puts "moved cpl_valid to the east edge"

# push a record RAM into the east 8% and mirror a table RAM in place
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_bank.\[7.*u_macro$} $name]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - [[$inst getMaster] getWidth] - 2000}] $y
    $inst setPlacementStatus FIRM
    puts "moved $name into the east 8%"
  }
  if {[regexp {^u_table.g_macro.\[0.*u_macro$} $name]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "mirrored $name"
  }
}

# cut one cell off its supply
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}

# turn one scan flop back into a plain flop
foreach inst [$block getInsts] {
  if {![string match SDFHx1* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  puts "replaced the scan flop $name by a DFFHQNx1"
  break
}

write_db $::env(BAD_ODB)
puts "Wrote $::env(BAD_ODB)"
