# Gaultheria-SRC hand-off views

# One session writes one corner's SPEF and Liberty model (VIEW_CORNER slow
# or fast), or the LEF abstract and the SDC (VIEW_CORNER layout). With several corners loaded, write_timing_model gives every view
# the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set top $::env(DESIGN_NAME)
puts "Writing the $corner views of $::env(VIEW_ODB) to $views"
read_db $::env(VIEW_ODB)

# load the corner's libraries
set libraries [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}

# write the abstract and the constraints
if {$corner eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $views/$top.sdc
  puts "Wrote $top.lef and $top.sdc"
  exit
}

# extract this corner's parasitics
# ASAP7 has one set of extraction rules, so both corners' SPEF come from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$top.$corner.spef
read_spef $views/$top.$corner.spef

# read the constraints without the input drivers
# write_timing_model counts a port's driving cell into every arc, so the
# model's SDC leaves set_driving_cell out.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(VIEW_MODEL_SDC)
report_worst_slack -max
report_worst_slack -min

# write the timing model
write_timing_model -library_name ${top}_$corner -cell_name $top $views/$top.$corner.lib
puts "Wrote $top.$corner.spef and $top.$corner.lib"
