# Gaultheria-SRC ECO timing

# Times a routed database (TIMING_ODB, with TIMING_SDC) at both corners on
# wires extracted here, overall and at the endpoints listed in
# TIMING_ENDPOINTS, one instance/pin a line, which the functional ECO
# writes. Endpoints missing from the database are named. scan_en and
# test_mode are left free, so the paths of both modes are timed together.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# extract, and give each corner its own copy
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join [file dirname $::env(TIMING_REPORT)] [file rootname [file tail $::env(TIMING_REPORT)]].spef]
write_spef $spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}

proc worst {delay scene args} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return [list "" ""]
  }
  set end [lindex $ends 0]
  return [list [format %.2f [expr {[$end slack] * 1e12}]] [get_full_name [$end pin]]]
}

set output [open $::env(TIMING_REPORT) w]
puts $output "database: $::env(TIMING_ODB)"
foreach scene [sta::scenes] {
  lassign [worst max $scene] setup setup_pin
  lassign [worst min $scene] hold hold_pin
  puts $output "overall $scene: setup $setup ps at $setup_pin, hold $hold ps at $hold_pin"
}

# the changed endpoints
set input [open $::env(TIMING_ENDPOINTS) r]
set pins {}
set missing 0
foreach name [split [string trim [read $input]] \n] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr missing
  } else {
    lappend pins $pin
  }
}
close $input
puts $output "changed endpoints: [llength $pins] in this database, $missing not in it"
if {[llength $pins]} {
  foreach scene [sta::scenes] {
    lassign [worst max $scene -to $pins] setup setup_pin
    lassign [worst min $scene -to $pins] hold hold_pin
    puts $output "changed endpoints $scene: setup $setup ps at $setup_pin, hold $hold ps at $hold_pin"
  }
}
close $output
puts [exec cat $::env(TIMING_REPORT)]
