# Gaultheria-SRC flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS := 6
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_STAMPS := $(FLOW_WORK)/stamps

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# stage inputs
# The SDC reaches ORFS through 1_synth.sdc, which is written again from it
# ahead of the floorplan, so that a constraint change doesn't repeat Yosys.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := design.json $(RTL_FILES) flow/config.mk
CONSTRAINT_INPUTS := constraints/$(TOP).sdc
FLOORPLAN_INPUTS := flow/config.mk flow/pins.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS := flow/config.mk flow/scan_stitch.tcl flow/connect_supply.tcl
FLOW_STAGES := synth constraints floorplan place

# Rewrite a stage's stamp only when the hash of its inputs changes, so that
# stages follow content, not dates. A fresh checkout has no stamps and
# builds everything.
.PHONY: flow-hashes
flow-hashes:
	@mkdir -p $(FLOW_STAMPS)
	@for stage in $(FLOW_STAGES); do \
	  case $$stage in \
	    synth) inputs="$(SYNTH_INPUTS)" ;; \
	    constraints) inputs="$(CONSTRAINT_INPUTS)" ;; \
	    floorplan) inputs="$(FLOORPLAN_INPUTS)" ;; \
	    place) inputs="$(PLACE_INPUTS)" ;; \
	  esac; \
	  { sha256sum $$inputs && echo "$(FLOW_DONT_USE)"; } > $(FLOW_STAMPS)/$$stage.new || exit 1; \
	  cmp -s $(FLOW_STAMPS)/$$stage.new $(FLOW_STAMPS)/$$stage.sha \
	    && rm $(FLOW_STAMPS)/$$stage.new \
	    || { echo "flow: $$stage inputs changed"; mv $(FLOW_STAMPS)/$$stage.new $(FLOW_STAMPS)/$$stage.sha; }; \
	done

$(addprefix $(FLOW_STAMPS)/,$(addsuffix .sha,$(FLOW_STAGES))): flow-hashes
	@true

# stages
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/constraints.sha
	cp constraints/$(TOP).sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: synth floorplan place place-gp check-floorplan check-floorplan-bad early place-picture place-timing
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

# CI stops at global placement and checks that database.
place-gp: $(FLOW_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_STAGE=global $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_gp

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Break a copy of the placed database on purpose and expect the check to
# fail on every item that the case breaks.
check-floorplan-bad: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(FLOW_WORK)/bad
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=$(FLOW_WORK)/bad/broken.odb $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/tests/cases/broken_floorplan.tcl RUN_LOG_NAME_STEM=broken_floorplan
	@if CHECK_ODB=$(FLOW_WORK)/bad/broken.odb $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    > $(FLOW_WORK)/bad/check.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a broken floorplan"; exit 1; fi
	@grep '^FAIL' $(FLOW_WORK)/bad/check.log
	@sed -n 's/^# expect: //p' tests/cases/broken_floorplan.tcl | while read -r item; do \
	  grep -qF "FAIL  $$item" $(FLOW_WORK)/bad/check.log \
	    || { echo "check-floorplan-bad: $$item was not caught"; exit 1; }; done
	@echo "check-floorplan-bad: the check failed the broken floorplan as expected"

early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Draw the placed layout for runs/, reduced to 32 colours to stay small.
place-picture: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(FLOW_WORK)/picture
	PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_PNG=$(FLOW_WORK)/picture/place.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_picture.tcl
	convert $(FLOW_WORK)/picture/place.png -resize 700x -colors 32 PNG8:runs/place.png

# Report slow-corner timing after global and after detailed placement.
place-timing: $(FLOW_RESULTS)/3_place.odb
	TIMING_ODB=3_3_place_gp.odb TIMING_SDC=2_floorplan.sdc $(ORFS) run CORNERS= \
	  RUN_SCRIPT=$(CURDIR)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing_gp
	TIMING_ODB=3_place.odb TIMING_SDC=3_place.sdc $(ORFS) run CORNERS= \
	  RUN_SCRIPT=$(CURDIR)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing_dp
