# Gaultheria-SRC clock tree and routing settings

# The stages from the clock tree on read this file in place of config.mk,
# so that a change here doesn't repeat synthesis and placement.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# SDC_FILE is unset once the tree is built, so POST_CTS_TCL finds the
# constraints under a name of its own.
export TREE_SDC_FILE = $(PROJECT_DIR)/constraints/gaultheria_src.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export REGFILE_CLOCK_LEVELS = 2
export REGFILE_WRITE_LEVELS = 4
export REGFILE_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export REGFILE_CLOCK_PEER = u_merge_gate
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CFG_ROOT_BUFFER = BUFx4_ASAP7_75t_L
export CFG_ROOT_STAGES = 8
export CLOCK_SPLIT_HPWL = 30
export PRE_CTS_TCL = $(FLOW_SOURCE_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SOURCE_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# repair, in ps
# The hold margin covers the few picoseconds by which flat timing at the
# top reads hold worse than the block alone, and most of the 7 ps that
# fast-corner hold lost from global to detailed routing in route 07. Each
# picosecond of margin costs about 550 hold cells.
export HOLD_SLACK_MARGIN = 18
export SETUP_SLACK_MARGIN = 5

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE_DIR)/global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SOURCE_DIR)/final_rc.tcl
