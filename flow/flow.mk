# Gaultheria-SRC flow targets

# OpenROAD-flow-scripts. Exported, since the own simulations read the
# platform's cell models from it.
export FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow

# revisions
# Revision A is the flow's base variant. Revision B is 7% narrower at the
# east edge and starts from revision A's synthesized netlist and chain order.
REV ?= a
ifeq ($(REV),a)
FLOW_VARIANT := base
REV_SETTINGS :=
else ifeq ($(REV),b)
FLOW_VARIANT := b
REV_SETTINGS := BLOCK_WIDTH=189.810
else
$(error REV must be a or b)
endif
FLOW_RESULTS_A := $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/$(TOP)/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# threads
# Results repeat exactly only at a fixed thread count, so the counts are
# pinned here and can't be changed from the command line. Detailed routing
# gets more threads, and takes about 25 GB. It was pinned at 12 up to route
# 05 and used about 10 cores of them; 14 leaves one core for the stages
# that share the machine with it in `make signoff`. Side by side, on 6
# threads for revision A and 8 for revision B, the two routers held 22 and
# 23 GB in their first pass and filled the 47 GB machine, so the two
# revisions route one after the other.
override FLOW_THREADS := 8
override ROUTE_THREADS := 14

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  FLOW_VARIANT=$(FLOW_VARIANT) REVISION=$(REV) $(REV_SETTINGS)

# The stages from the clock tree on read layout.mk, which includes config.mk.
ORFS_LAYOUT = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/layout.mk

# stage inputs
# The SDC reaches ORFS through 1_synth.sdc, which is written again from it
# ahead of the floorplan, so that a constraint change doesn't repeat Yosys.
# Synthesis follows the files that design.json lists, in their order, and
# not the rest of design.json, so that a bench edit doesn't repeat it.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := $(RTL_FILES) flow/config.mk
CONSTRAINT_INPUTS := constraints/$(TOP).sdc
FLOORPLAN_INPUTS := flow/config.mk flow/pins.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS := flow/config.mk flow/scan_stitch.tcl flow/connect_supply.tcl
CTS_INPUTS := flow/config.mk flow/layout.mk flow/pre_cts.tcl flow/post_cts.tcl constraints/$(TOP).sdc
ROUTE_INPUTS := flow/config.mk flow/layout.mk flow/global_route.tcl
ECO_INPUTS := flow/config.mk flow/layout.mk flow/eco.tcl flow/eco_reference.tcl flow/eco_apply.tcl constraints/$(TOP).sdc
FINISH_INPUTS := flow/config.mk flow/layout.mk flow/final_rc.tcl
FLOW_STAGES := synth constraints floorplan place cts route eco finish

# Rewrite a stage's stamp only when the hash of its inputs changes, so that
# stages follow content, not dates. A fresh checkout has no stamps and
# builds everything. Each make writes its own temporary file, since the two
# revisions' makes may hash the same variant at once.
.PHONY: flow-hashes
flow-hashes:
	@mkdir -p $(FLOW_STAMPS)
	@for stage in $(FLOW_STAGES); do \
	  case $$stage in \
	    synth) inputs="$(SYNTH_INPUTS)" ;; \
	    constraints) inputs="$(CONSTRAINT_INPUTS)" ;; \
	    floorplan) inputs="$(FLOORPLAN_INPUTS)" ;; \
	    place) inputs="$(PLACE_INPUTS)" ;; \
	    cts) inputs="$(CTS_INPUTS)" ;; \
	    route) inputs="$(ROUTE_INPUTS)" ;; \
	    eco) inputs="$(ECO_INPUTS)" ;; \
	    finish) inputs="$(FINISH_INPUTS)" ;; \
	  esac; \
	  new=$(FLOW_STAMPS)/$$stage.new.$$$$; \
	  { sha256sum $$inputs && echo "$(strip $(FLOW_DONT_USE) $(REV_SETTINGS))"; } > $$new || exit 1; \
	  cmp -s $$new $(FLOW_STAMPS)/$$stage.sha \
	    && rm $$new \
	    || { echo "flow: $$stage inputs changed"; mv $$new $(FLOW_STAMPS)/$$stage.sha; }; \
	done

$(addprefix $(FLOW_STAMPS)/,$(addsuffix .sha,$(FLOW_STAGES))): flow-hashes
	@true

.PHONY: FORCE
FORCE:

# synthesis
ifeq ($(REV),a)
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/constraints.sha
	cp constraints/$(TOP).sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
else
# Take revision A's synthesized netlist, copying only what changed, so that
# revision B's later stages follow its content.
SYNTH_FILES := 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc
$(FLOW_RESULTS)/1_synth.odb: FORCE
	$(MAKE) --no-print-directory REV=a synth
	@mkdir -p $(FLOW_RESULTS)
	@for file in $(SYNTH_FILES); do \
	  cmp -s $(FLOW_RESULTS_A)/$$file $(FLOW_RESULTS)/$$file || cp $(FLOW_RESULTS_A)/$$file $(FLOW_RESULTS)/$$file; \
	done
endif

# floorplan and placement
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

ifeq ($(REV),a)
SCAN_ORDER :=
else
# Revision B stitches the chains in revision A's order.
SCAN_ORDER := $(FLOW_RESULTS)/scan_order.txt
$(SCAN_ORDER): FORCE
	$(MAKE) --no-print-directory REV=a place-gp-db
	@mkdir -p $(FLOW_RESULTS)
	@cmp -s $(FLOW_RESULTS_A)/scan_chains.txt $@ || cp $(FLOW_RESULTS_A)/scan_chains.txt $@
endif

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha $(SCAN_ORDER)
	$(ORFS) $(if $(SCAN_ORDER),SCAN_CHAIN_ORDER=$(SCAN_ORDER)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree and routing
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(ORFS_LAYOUT) do-4_1_cts do-4_cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sha
	$(ORFS_LAYOUT) do-5_1_grt

# Detailed routing starts only when global routing left setup within
# ROUTE_WNS_FLOOR (ps) of met. Global routing itself stops on overflow. The
# router's database is kept as 5_2_route_drt.odb, and the ECO stage writes
# 5_2_route.odb from it.
ROUTE_WNS_FLOOR ?= 30
$(FLOW_RESULTS)/5_2_route_drt.odb: $(FLOW_RESULTS)/5_1_grt.odb
	scripts/route_gate.py $(FLOW_LOGS)/5_1_grt.json $(ROUTE_WNS_FLOOR)
	$(ORFS_LAYOUT) NUM_CORES=$(ROUTE_THREADS) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@

# post-route ECO
# Hold and setup margins are recovered on the routed database by Vt swaps,
# sizing and buffering, and the touched nets are routed again.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route_drt.odb $(FLOW_STAMPS)/eco.sha
	rm -f $(FLOW_RESULTS)/5_2_route.odb
	ECO_INPUT=$(FLOW_RESULTS)/5_2_route_drt.odb ECO_OUTPUT=$(FLOW_RESULTS)/5_2_route.odb ECO_SWAPS=$(FLOW_RESULTS)/5_2_eco_swaps.txt \
	  $(ORFS_LAYOUT) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	ECO_INPUT=$(FLOW_RESULTS)/5_2_route_drt.odb ECO_OUTPUT=$(FLOW_RESULTS)/5_2_route.odb ECO_SWAPS=$(FLOW_RESULTS)/5_2_eco_swaps.txt \
	  $(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply
	$(ORFS_LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/finish.sha
	$(ORFS_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS_LAYOUT) do-gds

.PHONY: synth floorplan place place-gp check-floorplan check-floorplan-bad check-floorplan-bad-placed early early-gp
.PHONY: place-picture place-timing
.PHONY: cts grt drt route final gds place-gp-db
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
drt: $(FLOW_RESULTS)/5_2_route_drt.odb
place-gp-db: $(FLOW_RESULTS)/3_3_place_gp.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

# CI stops at global placement and checks that database.
place-gp: $(FLOW_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_STAGE=global $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_gp

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Break a copy of a placed database on purpose and expect the check to fail
# on every item that the case breaks. CI breaks the database after global
# placement, so that it never builds detailed placement. Cells are not yet
# legalized there and may overlap the keep-out, so the check can't judge a
# movable cell inside it, and that item is expected only on the database
# after detailed placement (check-floorplan-bad-placed).
BAD_STAGE_global := keep-out: empty
BAD_STAGE_placed :=
define check_broken
	@mkdir -p $(FLOW_WORK)/bad
	CHECK_ODB=$(1) BAD_ODB=$(FLOW_WORK)/bad/broken.odb $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/tests/cases/broken_floorplan.tcl RUN_LOG_NAME_STEM=broken_floorplan
	@if CHECK_ODB=$(FLOW_WORK)/bad/broken.odb CHECK_STAGE=$(2) $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    > $(FLOW_WORK)/bad/check.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a broken floorplan"; exit 1; fi
	@grep '^FAIL' $(FLOW_WORK)/bad/check.log
	@sed -n 's/^# expect: //p' tests/cases/broken_floorplan.tcl | while read -r item; do \
	  if [ "$$item" = "$(BAD_STAGE_$(2))" ]; then \
	    echo "check-floorplan-bad: $$item is not judged on this database"; continue; fi; \
	  grep -qF "FAIL  $$item" $(FLOW_WORK)/bad/check.log \
	    || { echo "check-floorplan-bad: $$item was not caught"; exit 1; }; done
	@echo "check-floorplan-bad: the check failed the broken floorplan as expected"
endef

check-floorplan-bad: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call check_broken,$(FLOW_RESULTS)/3_3_place_gp.odb,global)

check-floorplan-bad-placed: $(FLOW_RESULTS)/3_place.odb
	$(call check_broken,$(FLOW_RESULTS)/3_place.odb,placed)

early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(REV_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early-$(REV)

# CI's early run, on the database after global placement.
early-gp: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run $(REV_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early-$(REV)

# Draw the placed layout for runs/, reduced to 32 colours to stay small.
place-picture: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(FLOW_WORK)/picture
	PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_PNG=$(FLOW_WORK)/picture/place.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_picture.tcl
	convert $(FLOW_WORK)/picture/place.png -resize 700x -colors 32 PNG8:runs/place$(if $(filter b,$(REV)),_b).png

# Draw the routed layout with its signal nets for runs/.
.PHONY: route-picture
route-picture: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(FLOW_WORK)/picture
	PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_PNG=$(FLOW_WORK)/picture/route.png PICTURE_NETS=1 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_picture.tcl
	convert $(FLOW_WORK)/picture/route.png -resize 700x -colors 32 PNG8:runs/route$(if $(filter b,$(REV)),_b).png

# Report slow-corner timing after global and after detailed placement.
place-timing: $(FLOW_RESULTS)/3_place.odb
	TIMING_ODB=3_3_place_gp.odb TIMING_SDC=2_floorplan.sdc $(ORFS) run CORNERS= \
	  RUN_SCRIPT=$(CURDIR)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing_gp
	TIMING_ODB=3_place.odb TIMING_SDC=3_place.sdc $(ORFS) run CORNERS= \
	  RUN_SCRIPT=$(CURDIR)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing_dp

# Report the record loop's paths and the register files' clock gates at
# the slow corner, on the database after the clock tree (LOOP_STAGE=4_cts),
# after global routing (5_1_grt) or the final one with its SPEF (6_final).
LOOP_STAGE ?= 4_cts
.PHONY: loop-timing
loop-timing:
	TIMING_ODB=$(LOOP_STAGE).odb TIMING_SDC=$(LOOP_STAGE).sdc \
	  TIMING_SPEF=$(if $(filter 6_final,$(LOOP_STAGE)),$(FLOW_RESULTS)/6_final.spef) $(ORFS_LAYOUT) run CORNERS= \
	  RUN_SCRIPT=$(CURDIR)/scripts/loop_timing.tcl RUN_LOG_NAME_STEM=loop_timing_$(LOOP_STAGE)

# Write the feed points under the stand-in bump map from the floorplan's M9
# straps into the revision's sign-off configuration, between its markers,
# or (feed-points-check) fail if the configuration's copy differs.
FEED_POINTS := $(FLOW_WORK)/feed_points_$(REV).toml
.PHONY: feed-points feed-points-check
$(FEED_POINTS): $(FLOW_RESULTS)/2_floorplan.odb scripts/feed_points.tcl
	FEED_ODB=$(FLOW_RESULTS)/2_floorplan.odb FEED_OUTPUT=$@ openroad -no_init -exit scripts/feed_points.tcl

feed-points: $(FEED_POINTS)
	python3 scripts/splice_block.py $(REV_CONFIG) "feed points" $(FEED_POINTS)

feed-points-check: $(FEED_POINTS)
	python3 scripts/splice_block.py $(REV_CONFIG) "feed points" $(FEED_POINTS) --check

# The same check against feed points with one point moved must fail.
.PHONY: feed-points-bad
feed-points-bad: $(FEED_POINTS)
	sed '0,/"M9", [0-9.]*, /s//"M9", 1.000, /' $(FEED_POINTS) > $(FLOW_WORK)/feed_points_bad.toml
	@if python3 scripts/splice_block.py $(REV_CONFIG) "feed points" $(FLOW_WORK)/feed_points_bad.toml --check; then \
	  echo "feed-points-bad: the check passed a moved feed point"; exit 1; fi
	@echo "feed-points-bad: the check failed the moved feed point as expected"

# floorplan and target check on the final database
.PHONY: check-final signoff views
check-final: $(FLOW_RESULTS)/6_final.odb
	CHECK_ODB=$(FLOW_RESULTS)/6_final.odb CHECK_STAGE=final CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  $(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final

# sign-off
# The design is flat, so signoff's own timing is the flat timing. The
# starting utilization is the one that place-gp checks. Simulations that
# run on the final netlist are added to SIGNOFF_SIMULATIONS, as targets.
# `make signoff` builds and judges each revision in SIGNOFF_REVISIONS, both
# side by side as scripts/signoff_revisions.sh describes, and fails if any
# fails.
SIGNOFF_SIMULATIONS ?=
SIGNOFF_REVISIONS ?= a b
REV_CONFIG := signoff/$(TOP)$(if $(filter b,$(REV)),_b).toml
.PHONY: signoff-revision
# The own checks run one after the other beside the signoff run, with their
# output in build/signoff/own-REV.log, which is printed once both have ended.
signoff-revision: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p build/signoff; \
	own_log=build/signoff/own-$(REV).log; \
	( status=0; \
	  for target in place-gp feed-points-check check-final $(SIGNOFF_SIMULATIONS); do \
	    echo "signoff: make $$target REV=$(REV)"; \
	    $(MAKE) --no-print-directory REV=$(REV) $$target || { echo "signoff: $$target failed"; status=1; }; \
	  done; \
	  exit $$status ) > $$own_log 2>&1 & \
	own=$$!; \
	status=0; \
	echo "signoff: signoff run $(REV_CONFIG)"; \
	signoff run $(REV_CONFIG) -j $(THREADS) --out build/signoff/full-$(REV) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || { echo "signoff: an own check failed"; status=1; }; \
	cat $$own_log; \
	exit $$status

signoff:
	scripts/signoff_revisions.sh $(SIGNOFF_REVISIONS)

# hand-off views of the final database, a folder for each revision
VIEW_DIR = $(CURDIR)/build/views/$(REV)
VIEW_ENV = VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(CURDIR)/constraints/$(TOP).sdc \
  VIEW_MODEL_SDC=$(VIEW_DIR)/$(TOP).model.sdc
.PHONY: views-revision views-write
views-revision: $(FLOW_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory REV=$(REV) views-write

# The views of the database in FLOW_RESULTS, with no prerequisite, so that
# the ECO's views can be written from the ECO's results without the base
# flow's rule for 6_final.gds (VIEW_VARIANT names the flow variant for the
# logs).
VIEW_VARIANT ?= $(FLOW_VARIANT)
views-write:
	@mkdir -p $(VIEW_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEW_DIR)/$(TOP).gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEW_DIR)/$(TOP).v
	sed '/^set_driving_cell/d' constraints/$(TOP).sdc > $(VIEW_DIR)/$(TOP).model.sdc
	for corner in layout slow fast; do \
	  VIEW_CORNER=$$corner $(VIEW_ENV) $(ORFS_LAYOUT) FLOW_VARIANT=$(VIEW_VARIANT) run CORNERS= \
	    RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	ls -l $(VIEW_DIR)

views:
	for revision in $(SIGNOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory REV=$$revision views-revision || exit 1; \
	done
	$(MAKE) --no-print-directory views-check

# Each Liberty view must load in OpenSTA and give the block's cell with its
# pins, and the two LEF abstracts must put every signal pin at the same place
# on the same edge (scripts/compare_pins.py). views-check-bad moves one pin
# in a copy of revision B's LEF and expects the comparison to fail.
VIEWS_A := $(CURDIR)/build/views/a
VIEWS_B := $(CURDIR)/build/views/b
.PHONY: views-check views-check-bad
views-check:
	@libs="$(wildcard build/views/*/$(TOP).*.lib)"; \
	test -n "$$libs" || { echo "views-check: no Liberty views"; exit 1; }; \
	for lib in $$libs; do \
	  LIBERTY_FILE=$$lib sta -no_init -no_splash -exit scripts/check_liberty.tcl > build/views/liberty_check.log 2>&1; \
	  grep '^PASS\|^FAIL' build/views/liberty_check.log || cat build/views/liberty_check.log; \
	  grep -q '^PASS' build/views/liberty_check.log || { echo "views-check: $$lib does not load"; exit 1; }; \
	done
	python3 scripts/compare_pins.py $(VIEWS_A)/$(TOP).lef $(VIEWS_B)/$(TOP).lef

# The signal pin list in doc/pins.csv, from revision A's LEF abstract. The
# views check shows that revision B's pins are the same.
.PHONY: pin-list
pin-list:
	python3 scripts/pin_list.py $(VIEWS_A)/$(TOP).lef doc/pins.csv

views-check-bad:
	awk '/^  PIN / { pin++ } pin == 1 && $$1 == "RECT" && !done { $$2 = $$2 + 0.216; $$4 = $$4 + 0.216; done = 1 } { print }' \
	  $(VIEWS_B)/$(TOP).lef > build/views/moved_pin.lef
	@if python3 scripts/compare_pins.py $(VIEWS_A)/$(TOP).lef build/views/moved_pin.lef; then \
	  echo "views-check-bad: the comparison passed a moved pin"; exit 1; fi
	@echo "views-check-bad: the comparison failed the moved pin as expected"
