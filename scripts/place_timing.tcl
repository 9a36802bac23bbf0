# Gaultheria-SRC placement timing

# Run it in the flow's environment with CORNERS empty, so that only the slow
# libraries are read. TIMING_ODB and TIMING_SDC name files in RESULTS_DIR.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) $::env(TIMING_SDC)
estimate_parasitics -placement

proc report_mode {title} {
  puts "== $title: $::env(TIMING_ODB), slow corner, placement parasitics"
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
  foreach group {core_clk cfg_clk} {
    report_checks -path_delay max -path_group $group -format full -digits 1 -fields {fanout cap}
  }
}

# flow mode, with scan_en and test_mode free
report_mode "flow mode"
report_check_types -max_slew -max_capacitance -violators

# functional mode
# Hold the scan enable and the reset bypass off, as sign-off's func mode does.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_mode "func mode"
