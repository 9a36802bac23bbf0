# Gaultheria-SRC constraints

# Pick the mode. Without SIGNOFF_MODE (in the flow) func is timed with
# scan_en and test_mode left free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# clocks
set core_period [expr {$shift ? 10000 : 1250}]
set cfg_period [expr {$shift ? 10000 : 2500}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is core_clk divided by two outside the block, with rising edges
# aligned, so both are timed as one synchronous family with no groups.
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they get twice the derate.
foreach regfile {fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$regfile]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$regfile]
}

# test mode
# Functional mode holds the scan enable and the reset bypass off, and shift
# mode holds both on. The flow leaves them free.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# Give one interface's inputs and outputs a budget against a clock.
proc set_port_budget {reference delay pattern} {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    error "no port matches $pattern"
  }
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# response links, north
set_port_budget $core_reference [expr {$shift ? 2000 : 625}] rsp*

# request and writeback ports, west
set_port_budget $core_reference [expr {$shift ? 2000 : 500}] req_*
set_port_budget $core_reference [expr {$shift ? 2000 : 500}] wb_*

# completion port, south
set_port_budget $core_reference [expr {$shift ? 2000 : 560}] cpl_*

# AXI4-Lite, south
set_port_budget $cfg_reference [expr {$shift ? 2000 : 1000}] axil_*

# test ports, west
# Outside shift they take the budget of their west neighbours.
set_port_budget $core_reference [expr {$shift ? 2000 : 500}] scan_*
set_port_budget $core_reference [expr {$shift ? 2000 : 500}] test_mode

# resets
# Each reset port is asynchronous and feeds its own synchronizer, or every
# register reset through the bypass in test mode. It gets a zero input delay
# only so that the synchronizer's first stage counts as constrained. The
# bound is one period of its clock, and hold is dropped, since it has no
# meaning for an asynchronous edge.
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_reference 0 [get_ports cfg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
