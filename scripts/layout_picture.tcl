# Gaultheria-SRC layout picture

# Run it with openroad -gui on a database given in PICTURE_ODB, writing
# PICTURE_PNG. The die is drawn 900 pixels wide with cells, macros and
# blockages, and with signal nets only when PICTURE_NETS is 1.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true

# show the routing on a routed database (PICTURE_NETS 1)
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS)} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}
# mark the instances named in PICTURE_MARK (glob patterns), such as an
# ECO's cells
if {[info exists ::env(PICTURE_MARK)]} {
  foreach pattern $::env(PICTURE_MARK) {
    select -type Inst -name $pattern -highlight 0
  }
}
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width 900 $::env(PICTURE_PNG)
puts "Wrote $::env(PICTURE_PNG)"
exit
