# Gaultheria-SRC keep-out and scan flops

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# keep-out box
# The sensor site is 15 x 15 um with a 2 um halo on every side, centred on
# the horizontal centreline at 40% of revision A's width.
set keepout_side 19.0
set keepout_x [expr {0.40 * $::env(BLOCK_WIDTH_A)}]
set keepout_y [expr {$::env(BLOCK_HEIGHT) / 2.0}]
set keepout_x1 [expr {round(($keepout_x - $keepout_side / 2) * $dbu)}]
set keepout_y1 [expr {round(($keepout_y - $keepout_side / 2) * $dbu)}]
set keepout_x2 [expr {round(($keepout_x + $keepout_side / 2) * $dbu)}]
set keepout_y2 [expr {round(($keepout_y + $keepout_side / 2) * $dbu)}]

# cut the rows
# Rows that cross the box are split into a west and an east part, so that
# the tap step puts end caps along the box and no cell or rail is left in it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2} {
    continue
  }
  if {[$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_x1 - $row_x) / $step}]
  set east_start [expr {$row_x + (($keepout_x2 - $row_x + $step - 1) / $step) * $step}]
  set east_sites [expr {($row_end - $east_start) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $step
  }
}

# block placement and M1 to M7
set blockage [odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}
puts [format "Keep-out %.3f %.3f %.3f %.3f um, placement and M1 to M7 blocked." \
  [expr {double($keepout_x1) / $dbu}] [expr {double($keepout_y1) / $dbu}] \
  [expr {double($keepout_x2) / $dbu}] [expr {double($keepout_y2) / $dbu}]]

# scan flops
# SDFH has the pins of DFFHQN plus SE and SI, so odb can't swap the master in
# place. Each flop is rebuilt under its own name instead. SI waits on scan_en
# until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    utl::error FLW 511 "[$inst getName] is a $master_name, which has no scan twin."
  }
}

foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
}
puts "Swapped [llength $flops] flops to SDFH scan flops."
