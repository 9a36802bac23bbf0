# Gaultheria-SRC flow settings

export DESIGN_NAME = gaultheria_src
export DESIGN_NICKNAME = gaultheria_src
export PLATFORM = asap7

FLOW_SOURCE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_SOURCE_DIR)/..)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/gaultheria_src.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc

# Leave adders to ABC, because the platform's full-adder map is slower at
# this clock.
export ADDER_MAP_FILE =

# register files, typical view only
REGFILES = fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(REGFILES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(REGFILES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline of revision A. BLOCK_WIDTH is the only width that changes between
# revisions. Pins and the keep-out are placed from BLOCK_WIDTH_A in both.
export BLOCK_WIDTH_A = 204.120
export BLOCK_WIDTH ?= $(BLOCK_WIDTH_A)
export BLOCK_HEIGHT = 113.400
export CORE_MARGIN_UM = 1.080
export DIE_AREA = 0 0 $(BLOCK_WIDTH) $(BLOCK_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(shell awk 'BEGIN { printf "%.3f %.3f", $(BLOCK_WIDTH) - $(CORE_MARGIN_UM), $(BLOCK_HEIGHT) - $(CORE_MARGIN_UM) }')

# floorplan hooks
# Pins are placed in FOOTPRINT_TCL, because ORFS then skips its own pin
# placer and keeps them where they are.
export FOOTPRINT_TCL = $(FLOW_SOURCE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE_DIR)/macros.tcl
export PDN_TCL = $(FLOW_SOURCE_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SOURCE_DIR)/connect_supply.tcl

# Repair slew to 30% under the limit (224 of 320 ps), since the routed and
# extracted wires read slower than global routing's estimate. In route 05,
# repaired to the limit itself, revision B's worst pin read 340.7 ps at
# sign-off. In route 06, with 15%, the extracted slew at SS reached 1.36
# times the estimate (median 1.01, 90th percentile 1.16 over 1,003 pins
# above 200 ps), on a scan flop's QN net with a 50 um link to the next
# chain: 241.8 ps estimated, 328.3 ps routed. 320 / 1.36 is 235 ps.
export SLEW_MARGIN = 30
