# Gaultheria-SRC build

SHELL := /bin/bash
TOP := gaultheria_src
CONFIG := signoff/$(TOP).toml
THREADS ?= 8

.PHONY: all check bench mutants coverage

all: bench

# function checks on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

# own simulations that make signoff runs on the final netlist
SIGNOFF_SIMULATIONS := four-state scan-shift-final

# stage fragments
-include model/model.mk
-include flow/flow.mk
-include flow/eco.mk

# the README's targets table from both revisions' signoff reports, after
# make signoff; RUN names the run in the table's last column
RUN ?= this run
.PHONY: release-table
release-table:
	python3 scripts/release_table.py build/signoff/full-a/report.json build/signoff/full-b/report.json "$(RUN)"

# the same for the release 1.2 ECO's two reports, with its own targets
.PHONY: eco-release-table
eco-release-table:
	python3 scripts/release_table.py build/signoff/eco-a/report.json build/signoff/eco-b/report.json "$(RUN)" --eco

# power by group, and the top instances of each, from a signoff run's
# report (REPORT, default revision A's full run)
REPORT ?= build/signoff/full-a
.PHONY: power-groups
power-groups:
	python3 scripts/power_groups.py $(REPORT) signoff/$(TOP).limits.toml

# elapsed time, cores and peak memory of each flow stage of both revisions
.PHONY: stage-times
stage-times:
	python3 scripts/stage_times.py build/flow/logs/asap7/$(TOP)/base build/flow/logs/asap7/$(TOP)/b

# landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# register-file clock activity on the workload and the clock pin power it
# gives, and the same run on a wrong bench path, which must fail
.PHONY: regfile-activity regfile-activity-bad
regfile-activity:
	scripts/regfile_activity.sh build/regfile_activity

regfile-activity-bad:
	@if scripts/regfile_activity.sh build/regfile_activity_bad gaultheria_src_tb.u_dut; then \
	  echo "regfile-activity-bad: the count passed a wrong bench path"; exit 1; fi
	@echo "regfile-activity-bad: the count failed the wrong bench path as expected"

# four-state reset simulation, and the same on a copy with a lost reset
.PHONY: four-state four-state-bad
four-state:
	tests/four_state/run.sh build/four_state

four-state-bad:
	rm -rf build/four_state_bad
	mkdir -p build/four_state_bad/src
	cp -r rtl build/four_state_bad/src/
	patch -d build/four_state_bad/src -p1 < tests/cases/four_state_lost_reset.patch
	@if tests/four_state/run.sh build/four_state_bad build/four_state_bad/src; then \
	  echo "four-state-bad: the check passed a lost reset"; exit 1; fi
	@echo "four-state-bad: the check failed the lost reset as expected"

# scan shift through every chain of the placed database, and the same
# against a chain file with one flop moved
SCAN_DATABASE ?= $(FLOW_RESULTS)/3_place.odb
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
.PHONY: scan-shift scan-shift-bad scan-order-bad
scan-shift:
	tests/scan_shift/run.sh $(SCAN_DATABASE) $(SCAN_CHAINS) build/scan_shift

scan-shift-bad:
	mkdir -p build/scan_shift_bad
	awk -f tests/cases/scan_chain_moved.awk $(SCAN_CHAINS) > build/scan_shift_bad/scan_chains.txt
	@if tests/scan_shift/run.sh $(SCAN_DATABASE) build/scan_shift_bad/scan_chains.txt build/scan_shift_bad; then \
	  echo "scan-shift-bad: the check passed a moved flop"; exit 1; fi
	@echo "scan-shift-bad: the check failed the moved flop as expected"

scan-order-bad:
	mkdir -p build/scan_order_bad
	awk -f tests/cases/scan_chain_swapped.awk $(SCAN_CHAINS) > build/scan_order_bad/scan_chains.txt
	@if tests/scan_shift/run.sh $(SCAN_DATABASE) build/scan_order_bad/scan_chains.txt build/scan_order_bad; then \
	  echo "scan-order-bad: the check passed two swapped flops"; exit 1; fi
	@echo "scan-order-bad: the check failed the swapped flops as expected"

# the same shift on the routed database
.PHONY: scan-shift-final
scan-shift-final:
	tests/scan_shift/run.sh $(FLOW_RESULTS)/6_final.odb $(SCAN_CHAINS) build/scan_shift_final_$(REV)
