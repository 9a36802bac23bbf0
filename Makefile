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

# stage fragments
-include model/model.mk
-include flow/flow.mk

# landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh
