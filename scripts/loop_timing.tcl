# Gaultheria-SRC record loop timing

# Run it in the flow's environment with CORNERS empty, so that only the slow
# libraries are read. TIMING_ODB and TIMING_SDC name files in RESULTS_DIR,
# and TIMING_SPEF, if set, the extracted parasitics of a routed database.
# The database must hold a built clock tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) $::env(TIMING_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Print the worst setup slack into a group of pins, and the path.
proc report_group {title pins} {
  if {![llength $pins]} {
    puts "loop: $title: no such pins in this netlist"
    return
  }
  set ends [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "loop timing: no path to $title"
  }
  set path [lindex $ends 0]
  puts [format "loop: %-34s worst setup %8.1f ps at %s" $title [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  report_checks -path_delay max -to $pins -format full_clock_expanded -digits 1 -fields {fanout cap}
}

proc report_from {title pins} {
  if {![llength $pins]} {
    error "loop timing: no pins for $title"
  }
  set ends [find_timing_paths -path_delay max -from $pins -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "loop timing: no path from $title"
  }
  set path [lindex $ends 0]
  puts [format "loop: %-34s worst setup %8.1f ps at %s" $title [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  report_checks -path_delay max -from $pins -format full_clock_expanded -digits 1 -fields {fanout cap}
}

# clock arrival of the record RAMs against the merge registers
# The worst slack is read first, since pin properties crash OpenSTA before
# its first timing update on a database read with a SPEF.
puts "== $::env(TIMING_ODB), slow corner, func mode"
report_worst_slack -max
foreach bank {0 4} {
  set macro "g_bank\\\[$bank\\\].u_bank.u_records.u_macro"
  foreach pin {rclk wclk} {
    set arrival [get_property [get_pins $macro/$pin] arrival_max_rise]
    puts [format "loop: bank %d record RAM %s clock arrival %.1f ps" $bank $pin $arrival]
  }
  set flops [get_pins -quiet "g_bank?$bank?.u_bank.merge_entry*/CLK"]
  set arrivals [lmap pin $flops {get_property $pin arrival_max_rise}]
  if {![llength $arrivals]} {
    error "loop timing: no merge registers found in bank $bank"
  }
  puts [format "loop: bank %d merge_entry clock arrival %.1f to %.1f ps" $bank \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# cycle 1: read row and enable
report_group "record RAM read row" [get_pins -quiet g_bank*.u_bank.u_records.u_macro/raddr_in*]
report_group "record RAM read enable" [get_pins -quiet g_bank*.u_bank.u_records.u_macro/ren_in]
report_group "record RAM read gate enable" [get_pins -quiet g_bank*.u_bank.u_records.u_read_gate.u_cell/ENA]

# cycle 2: read data, merge and write
report_from "record RAM read data" [get_pins -quiet g_bank*.u_bank.u_records.u_macro/rclk]
report_group "record RAM write data" [get_pins -quiet g_bank*.u_bank.u_records.u_macro/wdata_in*]
report_group "record RAM write gate enable" [get_pins -quiet g_bank*.u_bank.u_records.u_write_gate.u_cell/ENA]
report_group "write in flight" [get_pins -quiet g_bank*.u_bank.in_flight*/D]

# address table gates
report_group "table RAM read gate enable" [get_pins -quiet u_table.g_macro*.u_ram.u_read_gate.u_cell/ENA]
report_group "table RAM write gate enable" [get_pins -quiet u_table.g_macro*.u_ram.u_write_gate.u_cell/ENA]
report_from "table RAM read data" [get_pins -quiet u_table.g_macro*.u_ram.u_macro/rclk]
