SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CORES ?= 4

.PHONY: all test ci cases model-test bench signoff-function early floorplan-check clean

all: tile-place top-place

include flow/flow.mk

# reference model and cases
model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) tests/gen_cases.py

# bench, coverage and mutants of both levels
signoff-function:
	signoff run signoff/smu_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/smu_tile -j $(SIGNOFF_CORES)
	signoff run signoff/smu_top.toml --only lock,design,bench,mutants --out build/ci/smu_top -j $(SIGNOFF_CORES)

# constraints and taps before routing, on each level's placed database or netlist
early: build/flow/tile/place.odb build/flow/top/synth.v
	signoff run signoff/smu_tile.toml --early build/flow/tile/place.odb --out build/ci/smu_tile.early -j $(SIGNOFF_CORES)
	signoff run signoff/smu_top.toml --early build/flow/top/synth.v --out build/ci/smu_top.early -j $(SIGNOFF_CORES)

floorplan-check: check-floorplan-tile check-floorplan-tile-fault

test: model-test signoff-function

ci: model-test ci-tile-gpl tile-views early signoff-function floorplan-check

clean:
	rm -rf build/flow build/ci

# four-state check of the top's control outputs after reset
.PHONY: xcheck xcheck-fault

xcheck:
	flow/xcheck.sh rtl build/xcheck/design

# cfg_valid without its reset must leave both ready outputs unknown
xcheck-fault:
	rm -rf build/xcheck/fault
	mkdir -p build/xcheck/fault/rtl
	cp rtl/*.sv build/xcheck/fault/rtl/
	sed -i -f tests/cases/xcheck_fault.sed build/xcheck/fault/rtl/smu_cfg_sync.sv
	! cmp -s rtl/smu_cfg_sync.sv build/xcheck/fault/rtl/smu_cfg_sync.sv
	! flow/xcheck.sh build/xcheck/fault/rtl build/xcheck/fault
	grep -q "^XCHECK FAIL map_tready is x" build/xcheck/fault/xcheck.log
	grep -q "^XCHECK FAIL kp_tready is x" build/xcheck/fault/xcheck.log
	grep -q "^XCHECK FAIL with" build/xcheck/fault/xcheck.log
