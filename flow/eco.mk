# Gaultheria-SRC release 1.2 ECO targets

# Release 1.2 adds the RACES counter to release 1.1 by ECO. The patches in
# eco/ go into a copy of the RTL and testbench under build/eco/src, the copy
# is synthesized with the flow's settings, and the changed cones are applied
# to each revision's final database in the variant eco_a or eco_b.
ECO_WORK := build/eco
ECO_SYNTH := $(FLOW_WORK)/results/asap7/$(TOP)/eco
ECO_VARIANT := eco_$(REV)
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/$(TOP)/$(ECO_VARIANT)
ECO_CONFIG := signoff/$(TOP)$(if $(filter b,$(REV)),_b)_eco.toml
ECO_STAMP = scripts/content_stamp.sh

# Routing runs in attempts, each from the placed database, and each list
# entry gives an attempt's last router pass. Every net that keeps its wires
# is held fixed while the router runs (flow/eco_hold.tcl), so a violation
# against a held wire stays until that net is routed again: the held nets
# that an attempt leaves in a violation are routed in the next. The
# router's first three passes search the whole die and cost about 7
# minutes each on this design, however few nets change, so each attempt
# runs past them. On revision A's ECO the first attempt reached 447
# violations at pass 4 and kept exactly that number through pass 12,
# both with the wires held and without (runs/eco-02.rst, runs/eco-03.rst):
# what is left then lies against held wires, so the first attempt ends
# after pass 4.
ECO_ROUTE_ITERATIONS := 4 24

# patched copy
.PHONY: eco-source
eco-source:
	scripts/eco_source.sh

# synthesis of the patched copy, with the flow's settings
ECO_RTL = $(addprefix $(ECO_WORK)/src/,$(RTL_FILES))
.PHONY: eco-synth
eco-synth: eco-source
	$(ECO_STAMP) $(ECO_WORK)/synth.sha $(ECO_RTL) flow/config.mk flow/eco.mk
	$(MAKE) --no-print-directory $(ECO_SYNTH)/1_2_yosys.v

$(ECO_SYNTH)/1_2_yosys.v: $(ECO_WORK)/synth.sha
	$(ORFS) FLOW_VARIANT=eco VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL))" clean_synth
	$(ORFS) FLOW_VARIANT=eco VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL))" do-yosys-canonicalize do-yosys

# cone comparison against release 1.1's netlist, for both revisions
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
.PHONY: eco-cones
eco-cones: eco-synth
	$(MAKE) --no-print-directory REV=a synth
	$(ECO_STAMP) $(ECO_WORK)/cones.sha $(FLOW_RESULTS_A)/1_2_yosys.v $(ECO_SYNTH)/1_2_yosys.v scripts/eco_cones.py
	$(MAKE) --no-print-directory $(ECO_WORK)/eco_patch.tcl

$(ECO_WORK)/eco_patch.tcl: $(ECO_WORK)/cones.sha
	python3 scripts/eco_cones.py $(FLOW_RESULTS_A)/1_2_yosys.v $(ECO_SYNTH)/1_2_yosys.v $@.new $(ECO_WORK)/eco_cones.txt $(ECO_LIBERTY)
	mv $@.new $@

# the ECO on a revision's final database
# eco_function.tcl applies the patch, places, stitches, clocks and repairs,
# and writes the placed database. eco_route.tcl then routes only the
# changed nets and fills the gaps.
.PHONY: eco-place eco-route eco-final eco-gds
eco-place: eco-cones
	$(MAKE) --no-print-directory REV=$(REV) final
	$(ECO_STAMP) $(ECO_WORK)/function-$(REV).sha $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc \
	  $(FLOW_RESULTS)/scan_chains.txt $(ECO_WORK)/eco_patch.tcl flow/eco_function.tcl flow/config.mk flow/layout.mk
	$(MAKE) --no-print-directory REV=$(REV) $(ECO_RESULTS)/5_3_eco_placed.odb

$(ECO_RESULTS)/5_3_eco_placed.odb: $(ECO_WORK)/function-$(REV).sha
	@mkdir -p $(ECO_RESULTS)
	rm -f $@
	ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_SDC=$(FLOW_RESULTS)/6_final.sdc ECO_PATCH=$(CURDIR)/$(ECO_WORK)/eco_patch.tcl \
	  ECO_CHAINS=$(FLOW_RESULTS)/scan_chains.txt ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt \
	  ECO_FILL_OUT=$(ECO_RESULTS)/eco_fill_removed.txt ECO_LOG=$(ECO_RESULTS)/eco_function.txt \
	  ECO_NETS_OUT=$(ECO_RESULTS)/eco_nets.txt ECO_EXCEPT_OUT=$(ECO_RESULTS)/eco_except.toml \
	  ECO_ENDPOINTS_OUT=$(ECO_RESULTS)/eco_endpoints.txt ECO_OUTPUT=$@ \
	  $(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_function.tcl RUN_LOG_NAME_STEM=5_3_eco_function

eco-route: eco-place
	$(ECO_STAMP) $(ECO_WORK)/route-$(REV).sha $(ECO_RESULTS)/5_3_eco_placed.odb $(ECO_RESULTS)/eco_nets.txt flow/eco_route.tcl flow/eco_hold.tcl
	$(MAKE) --no-print-directory REV=$(REV) $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_WORK)/route-$(REV).sha
	rm -f $@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	rm -f $(ECO_RESULTS)/eco_extra_nets.txt
	attempt=0; \
	for iterations in $(ECO_ROUTE_ITERATIONS); do \
	  attempt=$$((attempt + 1)); \
	  rm -f $(ECO_RESULTS)/eco_route_status.txt; \
	  ECO_INPUT=$(ECO_RESULTS)/5_3_eco_placed.odb ECO_NETS=$(ECO_RESULTS)/eco_nets.txt ECO_EXTRA_NETS=$(ECO_RESULTS)/eco_extra_nets.txt \
	    ECO_ROUTE_ITERATIONS=$$iterations ECO_ROUTE_STATUS=$(ECO_RESULTS)/eco_route_status.txt ECO_ROUTE_ATTEMPT=$$attempt \
	    ECO_OUTPUT=$@ $(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_THREADS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_$$attempt && exit 0; \
	  status=$$(cat $(ECO_RESULTS)/eco_route_status.txt 2>/dev/null); \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/5_5_eco_route_$$attempt.log); \
	  if [ -n "$$pin" ]; then \
	    echo "eco-route: attempt $$attempt stopped at $$pin without access, whose net is routed again next"; \
	    echo "$$pin" >> $(ECO_RESULTS)/eco_extra_nets.txt; \
	  elif [ "$$status" = more ] || [ "$$status" = stalled ]; then \
	    echo "eco-route: attempt $$attempt left violations ($$status), and the next attempt routes again"; \
	  else \
	    exit 1; \
	  fi; \
	done; exit 1

# Review draws of mutants in the new code: one signoff run of the mutants
# check for each seed, on a configuration that keeps every module the patch
# leaves unchanged (signoff/gaultheria_src_eco_mutants.toml), and the list
# of the drawn mutants that lie in the new code (scripts/eco_mutants.py),
# which fails on a survivor there. A draw's own verdict is not read: a
# draw over four modules is not held to the sign-off bars.
# eco-mutants-bad runs the list on a copy of the first draw's table with a
# caught mutant of the new code turned into a survivor, which must fail.
ECO_MUTANT_SEEDS ?= $(shell seq 1 40)
ECO_MUTANTS := build/signoff/eco-mutants
.PHONY: eco-mutants eco-mutants-bad
eco-mutants: eco-source
	@mkdir -p $(ECO_MUTANTS)
	for seed in $(ECO_MUTANT_SEEDS); do \
	  signoff run signoff/$(TOP)_eco_mutants.toml --only mutants -j $(THREADS) --seed $$seed \
	    --out $(ECO_MUTANTS)/$$seed > $(ECO_MUTANTS)/$$seed.log 2>&1; \
	  tail -n 1 $(ECO_MUTANTS)/$$seed.log; \
	done
	python3 scripts/eco_mutants.py $(ECO_MUTANTS) $(ECO_MUTANT_SEEDS) | tee $(ECO_MUTANTS)/new_code.txt; \
	  exit $${PIPESTATUS[0]}

eco-mutants-bad:
	@seed=$$(for seed in $(ECO_MUTANT_SEEDS); do \
	    grep -q ',caught,.*race_count' $(ECO_MUTANTS)/$$seed/mutants/mutants.csv 2>/dev/null && { echo $$seed; break; }; done); \
	  test -n "$$seed" || { echo "eco-mutants-bad: no draw has a caught mutant of the new code"; exit 1; }; \
	  rm -rf $(ECO_MUTANTS)-bad; mkdir -p $(ECO_MUTANTS)-bad/$$seed/mutants; \
	  sed '0,/,caught,\(.*race_count\)/s//,survived,\1/' $(ECO_MUTANTS)/$$seed/mutants/mutants.csv \
	    > $(ECO_MUTANTS)-bad/$$seed/mutants/mutants.csv; \
	  if python3 scripts/eco_mutants.py $(ECO_MUTANTS)-bad $$seed; then \
	    echo "eco-mutants-bad: the list passed a survivor in the new code"; exit 1; fi; \
	  echo "eco-mutants-bad: the list failed the survivor as expected"

# Proofs of the RACES counter and its read on the patched RTL, from any
# start state (tests/eco_counter/run.sh): they reach the counter's upper
# bits, which no bench run counts up to. eco-counter-bad runs them on a
# copy with bit 26 stuck at 0 in the counter and in the read, and both
# must fail.
.PHONY: eco-counter eco-counter-bad
eco-counter: eco-source
	tests/eco_counter/run.sh build/eco_counter

eco-counter-bad: eco-source
	rm -rf build/eco_counter_bad
	mkdir -p build/eco_counter_bad/src
	cp -r $(ECO_WORK)/src/rtl build/eco_counter_bad/src/
	patch -d build/eco_counter_bad/src -p1 < tests/cases/races_bit26_stuck.patch
	@if tests/eco_counter/run.sh build/eco_counter_bad/out build/eco_counter_bad/src/rtl > build/eco_counter_bad/run.log; then \
	  cat build/eco_counter_bad/run.log; echo "eco-counter-bad: the proofs passed bit 26 stuck at 0"; exit 1; fi; \
	  cat build/eco_counter_bad/run.log; \
	  test $$(grep -c "NOT proved" build/eco_counter_bad/run.log) -eq 2 || { echo "eco-counter-bad: not both proofs failed"; exit 1; }; \
	  for top in race_count_check races_read_check; do \
	    grep -q "model found: FAIL" build/eco_counter_bad/out/$$top.log || { echo "eco-counter-bad: $$top gave no counterexample"; exit 1; }; \
	  done; \
	  echo "eco-counter-bad: both proofs failed bit 26 stuck at 0 as expected"

# The held nets of the ECO routing (flow/eco_hold.tcl) on the placed ECO
# database: held and released unchanged, the check passes; with one held
# net given a wire, the release must fail.
.PHONY: eco-hold-check
eco-hold-check: eco-place
	HOLD_ODB=$(ECO_RESULTS)/5_3_eco_placed.odb HOLD_TCL=$(CURDIR)/flow/eco_hold.tcl HOLD_NET=clknet_0_core_clk_regs \
	  openroad -exit -no_init -no_splash scripts/eco_hold_check.tcl > build/eco/hold_check-$(REV).log 2>&1; \
	  tail -n 4 build/eco/hold_check-$(REV).log; grep -qx PASS build/eco/hold_check-$(REV).log

# Probe of the kept wires that the detailed router changes, on the placed
# ECO database: PROBE_PIN_ACCESS and PROBE_CLEAR_NDR (0 or 1) choose the
# set-up, and PROBE_PASSES the router passes; the names of the changed
# kept nets go to build/eco/probe-REV.txt. No database is written.
PROBE_PIN_ACCESS ?= 1
PROBE_CLEAR_NDR ?= 0
PROBE_PASSES ?= 1
.PHONY: eco-route-probe
eco-route-probe: eco-place
	@mkdir -p build/eco/probe
	: > build/eco/probe/extra-$(REV).txt
	PROBE_PIN_ACCESS=$(PROBE_PIN_ACCESS) PROBE_CLEAR_NDR=$(PROBE_CLEAR_NDR) PROBE_MOVED=$(CURDIR)/build/eco/probe-$(REV).txt \
	  ECO_INPUT=$(ECO_RESULTS)/5_3_eco_placed.odb ECO_NETS=$(ECO_RESULTS)/eco_nets.txt ECO_EXTRA_NETS=$(CURDIR)/build/eco/probe/extra-$(REV).txt \
	  ECO_ROUTE_ITERATIONS=$(PROBE_PASSES) ECO_ROUTE_STATUS=$(CURDIR)/build/eco/probe/status-$(REV).txt ECO_ROUTE_ATTEMPT=probe \
	  $(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_THREADS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_route_probe.tcl RUN_LOG_NAME_STEM=eco_route_probe
	wc -l build/eco/probe-$(REV).txt

# The frozen check's exceptions of the revision's ECO configuration come
# from the ECO run: eco-except writes them into the configuration, and
# eco-except-check fails where the configuration's copy differs.
.PHONY: eco-except eco-except-check
eco-except: eco-place
	python3 scripts/splice_block.py $(ECO_CONFIG) "frozen except" $(ECO_RESULTS)/eco_except.toml

eco-except-check: eco-place
	python3 scripts/splice_block.py $(ECO_CONFIG) "frozen except" $(ECO_RESULTS)/eco_except.toml --check

eco-final: eco-route
	$(ECO_STAMP) $(ECO_WORK)/finish-$(REV).sha $(ECO_RESULTS)/5_route.odb flow/final_rc.tcl flow/config.mk flow/layout.mk
	$(MAKE) --no-print-directory REV=$(REV) $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(ECO_WORK)/finish-$(REV).sha
	$(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

eco-gds: eco-final
	$(MAKE) --no-print-directory REV=$(REV) $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# own checks on the ECO database: floorplan and targets, scan trace and
# shift of every chain with the new flops, and the four-state simulation of
# the patched RTL
.PHONY: eco-check-final eco-scan-shift eco-four-state eco-signoff-revision
eco-check-final: eco-final
	CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_STAGE=final CHECK_SPEF=$(ECO_RESULTS)/6_final.spef \
	  $(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final

eco-scan-shift: eco-final
	tests/scan_shift/run.sh $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/scan_chains.txt build/scan_shift_eco_$(REV)

eco-four-state: eco-source
	tests/four_state/run.sh build/four_state_eco $(ECO_WORK)/src

# sign-off of the ECO, with the own checks beside it, as signoff-revision
eco-signoff-revision: eco-gds
	@mkdir -p build/signoff; \
	own_log=build/signoff/own-eco-$(REV).log; \
	( status=0; \
	  for target in eco-except-check eco-hold-check eco-check-final eco-scan-shift eco-scan-shift-bad eco-four-state; do \
	    echo "signoff: make $$target REV=$(REV)"; \
	    $(MAKE) --no-print-directory REV=$(REV) $$target || { echo "signoff: $$target failed"; status=1; }; \
	  done; \
	  exit $$status ) > $$own_log 2>&1 & \
	own=$$!; \
	status=0; \
	echo "signoff: signoff run $(ECO_CONFIG)"; \
	signoff run $(ECO_CONFIG) -j $(THREADS) --out build/signoff/eco-$(REV) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || { echo "signoff: an own check failed"; status=1; }; \
	cat $$own_log; \
	exit $$status

# timing on extracted wires before and after the ECO, overall and at the
# changed endpoints, for the run record
.PHONY: eco-timing
eco-timing: eco-final
	TIMING_ODB=$(FLOW_RESULTS)/6_final.odb TIMING_SDC=$(FLOW_RESULTS)/6_final.sdc TIMING_ENDPOINTS=$(ECO_RESULTS)/eco_endpoints.txt \
	  TIMING_REPORT=$(ECO_RESULTS)/eco_timing_before.txt $(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_before
	TIMING_ODB=$(ECO_RESULTS)/6_final.odb TIMING_SDC=$(ECO_RESULTS)/6_final.sdc TIMING_ENDPOINTS=$(ECO_RESULTS)/eco_endpoints.txt \
	  TIMING_REPORT=$(ECO_RESULTS)/eco_timing_after.txt $(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_after

# cells added, removed and moved by the ECO against the revision's release
# 1.1 final DEF, fill aside, for the run record
.PHONY: eco-cells
eco-cells: eco-final
	python3 scripts/eco_cells.py $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def

# The same trace against the ECO's chain file with its first new flop left
# out must fail.
.PHONY: eco-scan-shift-bad
eco-scan-shift-bad: eco-final
	mkdir -p build/scan_shift_eco_bad_$(REV)
	awk '!done && /race_(count|taken)/ { done = 1; next } { print }' $(ECO_RESULTS)/scan_chains.txt > build/scan_shift_eco_bad_$(REV)/scan_chains.txt
	@if tests/scan_shift/run.sh $(ECO_RESULTS)/6_final.odb build/scan_shift_eco_bad_$(REV)/scan_chains.txt build/scan_shift_eco_bad_$(REV); then \
	  echo "eco-scan-shift-bad: the check passed a chain file without a new flop"; exit 1; fi
	@echo "eco-scan-shift-bad: the check failed the chain file without a new flop as expected"

# hand-off views of the ECO databases, in build/views/eco_a and eco_b, with
# the same checks as release 1.1's, and the pin comparison of each ECO
# revision against release 1.1's views where those were written
.PHONY: eco-views
eco-views:
	for revision in a b; do \
	  $(MAKE) --no-print-directory REV=$$revision eco-gds || exit 1; \
	  $(MAKE) --no-print-directory REV=$$revision views-write VIEW_VARIANT=eco_$$revision \
	    FLOW_RESULTS=$(FLOW_WORK)/results/asap7/$(TOP)/eco_$$revision VIEW_DIR=$(CURDIR)/build/views/eco_$$revision || exit 1; \
	done
	$(MAKE) --no-print-directory views-check VIEWS_A=$(CURDIR)/build/views/eco_a VIEWS_B=$(CURDIR)/build/views/eco_b
	for revision in a b; do \
	  if [ -f build/views/$$revision/$(TOP).lef ]; then \
	    python3 scripts/compare_pins.py build/views/$$revision/$(TOP).lef build/views/eco_$$revision/$(TOP).lef || exit 1; \
	  else \
	    echo "eco-views: no release 1.1 view of revision $$revision to compare with; run make views first"; exit 1; \
	  fi; \
	done

# Draw the ECO database for runs/ with the ECO's cells marked.
.PHONY: eco-picture
eco-picture: eco-final
	@mkdir -p $(FLOW_WORK)/picture
	PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_PNG=$(FLOW_WORK)/picture/eco_$(REV).png PICTURE_MARK="eco* *race_*" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_picture.tcl
	convert $(FLOW_WORK)/picture/eco_$(REV).png -resize 700x -colors 32 PNG8:runs/eco_$(REV).png
