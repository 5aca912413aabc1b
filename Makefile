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
	signoff run signoff/smu_top.toml --only lock,design,bench,coverage,mutants --out build/ci/smu_top -j $(SIGNOFF_CORES)

# constraints and taps before routing, on each level's placed database or netlist
early: build/flow/tile/place.odb build/flow/top/synth.v
	signoff run signoff/smu_tile.toml --early build/flow/tile/place.odb --out build/ci/smu_tile.early -j $(SIGNOFF_CORES)
	signoff run signoff/smu_top.toml --early build/flow/top/synth.v --out build/ci/smu_top.early -j $(SIGNOFF_CORES)

floorplan-check: check-floorplan-tile check-floorplan-tile-fault

test: model-test signoff-function

# CI takes the tile to placement only, and the top's synthesis and early run read the placed tile's views
ci: model-test ci-tile-gpl tile-early-views signoff-function floorplan-check
	$(MAKE) -o $(FLOW_OUT)/tile/smu_tile.lef early

# the whole sign-off: both levels from the RTL to GDS, signoff on the tile and then the top, and the
# project's own checks on the routed databases
SIGNOFF_OUT := build/signoff

.PHONY: signoff signoff-tile signoff-top signoff-own
signoff: signoff-tile signoff-top signoff-own

signoff-tile: tile-final tile-gds tile-views
	signoff run signoff/smu_tile.toml --out $(SIGNOFF_OUT)/smu_tile -j $(SIGNOFF_CORES)

signoff-top: signoff-tile top-final top-gds
	signoff run signoff/smu_top.toml --out $(SIGNOFF_OUT)/smu_top -j $(SIGNOFF_CORES)

signoff-own: signoff-top
	$(MAKE) scan-sim-tile scan-sim-top scan-sim-fault xcheck xcheck-fault targets targets-fault flat-timing flat-timing-fault view-compare view-compare-fault

clean:
	rm -rf build/flow build/ci build/signoff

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

# scan shift simulation of both levels, on the routed netlists unless the variables name others
SCAN_TILE_NETLIST ?= $(FLOW_OUT)/tile/final.v
SCAN_TOP_NETLIST ?= $(FLOW_OUT)/top/final.v
SCAN_OUT := build/scan_sim

.PHONY: scan-sim-tile scan-sim-top scan-sim-fault

scan-sim-tile:
	$(PYTHON) flow/scan_sim.py smu_tile $(SCAN_OUT)/tile $(SCAN_TILE_NETLIST)

scan-sim-top:
	$(PYTHON) flow/scan_sim.py smu_top $(SCAN_OUT)/top $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) --model tb/fakeram_256x128.sv

# the simulation must refuse a tile with one SI link tied low
scan-sim-fault:
	@mkdir -p $(SCAN_OUT)/fault
	sed -f tests/cases/scan_fault.sed $(SCAN_TILE_NETLIST) > $(SCAN_OUT)/fault/smu_tile.v
	! $(PYTHON) flow/scan_sim.py smu_tile $(SCAN_OUT)/fault $(SCAN_OUT)/fault/smu_tile.v > $(SCAN_OUT)/fault/scan.log 2>&1
	grep "reaches no scan input" $(SCAN_OUT)/fault/scan.log
	grep "SCAN FAIL" $(SCAN_OUT)/fault/scan.log

# flat timing of both levels at SS and FF, on the sign-off netlists and parasitics unless the variables name others
# CORNER in a SPEF path stands for SS or FF. Empty SPEF variables time the netlists without parasitics.
FLAT_TOP ?= build/signoff/smu_top
FLAT_TILE ?= build/signoff/smu_tile
FLAT_TOP_NETLIST ?= $(FLAT_TOP)/layout/final.v
FLAT_TILE_NETLIST ?= $(FLAT_TILE)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP)/parasitics/CORNER.spef
FLAT_TILE_SPEF ?= $(FLAT_TILE)/parasitics/CORNER.spef
FLAT_SDC ?= constraints/smu_top_func.sdc
FLAT_CLOCKS ?= propagated
FLAT_OUT ?= build/flat

# $(call flat_sta,OUT,EXTRA_SDC): one sta session for each corner
define flat_sta
	@mkdir -p $1
	@rm -f $1/ss.data $1/ff.data
	@for corner in SS FF; do \
		echo "flat timing: $$corner"; \
		FLAT_CORNER=$$corner FLAT_OUT=$1 FLAT_SDC=$(FLAT_SDC) FLAT_SDC_EXTRA=$2 FLAT_CLOCKS=$(FLAT_CLOCKS) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
		FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) FLAT_TILE_SPEF=$(subst CORNER,$$corner,$(FLAT_TILE_SPEF)) \
		sta -no_init -no_splash -threads 4 -exit flow/flat_timing.tcl > $1/$$corner.log 2>&1 \
			|| { tail -20 $1/$$corner.log; echo "FLAT FAIL sta stopped at $$corner, see $1/$$corner.log"; exit 1; }; \
	done
endef

.PHONY: flat-timing flat-timing-fault

flat-timing:
	$(call flat_sta,$(FLAT_OUT),)
	$(PYTHON) flow/flat_table.py --ss $(FLAT_OUT)/ss.data --ff $(FLAT_OUT)/ff.data \
		--rst $(FLAT_OUT)/crossbar_ss_ff.rst --text $(FLAT_OUT)/flat_timing.txt

# the table must refuse a crossbar that has lost most of its cycle
flat-timing-fault:
	$(call flat_sta,$(FLAT_OUT)/fault,tests/cases/flat_fault_period.sdc)
	! $(PYTHON) flow/flat_table.py --ss $(FLAT_OUT)/fault/ss.data --ff $(FLAT_OUT)/fault/ff.data \
		--rst $(FLAT_OUT)/fault/crossbar_ss_ff.rst --text $(FLAT_OUT)/fault/flat_timing.txt > $(FLAT_OUT)/fault/table.log
	grep "^FLAT FAIL [0-9]* crossbar entries miss, worst u_tile[0-7] setup at SS" $(FLAT_OUT)/fault/table.log

# tile views against flat timing at SS and FF: the slack through every tile pin with the tile as its
# netlist and SPEF, and again with the tile as its view, in function mode and for the scan ports in shift
# mode, on the sign-off netlists and parasitics unless the variables name others; CORNER in the view's
# path stands for ss or ff
COMPARE_VIEWS ?= $(FLOW_OUT)/tile/smu_tile_CORNER.lib
COMPARE_OUT ?= build/view_compare
VIEW_KINDER ?= 1.0
VIEW_HARSHER ?= 5.0

# $(call compare_sta,OUT,MODES,VIEWS): one sta session for each corner, constraint mode and timing mode
define compare_sta
	@mkdir -p $1
	@for corner in SS FF; do \
		lower=$$(echo $$corner | tr A-Z a-z); \
		for constraints in func shift; do \
			for mode in $2; do \
				echo "view compare: $$corner $$constraints $$mode"; \
				name=$${lower}_$${constraints}_$$mode; \
				rm -f $1/$$name.tsv; \
				COMPARE_CORNER=$$corner COMPARE_MODE=$$mode COMPARE_OUT=$1/$$name.tsv \
				COMPARE_SDC=constraints/smu_top_$$constraints.sdc COMPARE_VIEW=$(subst CORNER,$$lower,$3) \
				COMPARE_TOP_NETLIST=$(FLAT_TOP_NETLIST) COMPARE_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
				COMPARE_TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) COMPARE_TILE_SPEF=$(subst CORNER,$$corner,$(FLAT_TILE_SPEF)) \
				sta -no_init -no_splash -threads 4 -exit flow/view_compare.tcl > $1/$$name.log 2>&1 \
					|| { tail -20 $1/$$name.log; echo "VIEW COMPARE FAIL sta stopped at $$name, see $1/$$name.log"; exit 1; }; \
			done; \
		done; \
	done
endef

.PHONY: view-compare view-compare-fault

view-compare:
	$(call compare_sta,$(COMPARE_OUT),flat view,$(COMPARE_VIEWS))
	$(PYTHON) flow/view_compare.py $(COMPARE_OUT) --kinder $(VIEW_KINDER) --harsher $(VIEW_HARSHER) --text $(COMPARE_OUT)/view_compare.txt

# the comparison must refuse views whose setup at op_data[84] is about 70 ps too kind; it reuses the
# flat timing of view-compare
view-compare-fault:
	@mkdir -p $(COMPARE_OUT)/fault
	cp $(COMPARE_OUT)/*_flat.tsv $(COMPARE_OUT)/fault/
	for corner in ss ff; do \
		sed -f tests/cases/view_fault_setup.sed $(subst CORNER,$$corner,$(COMPARE_VIEWS)) > $(COMPARE_OUT)/fault/smu_tile_$$corner.lib; \
	done
	$(call compare_sta,$(COMPARE_OUT)/fault,view,$(COMPARE_OUT)/fault/smu_tile_CORNER.lib)
	! $(PYTHON) flow/view_compare.py $(COMPARE_OUT)/fault --kinder $(VIEW_KINDER) --harsher $(VIEW_HARSHER) \
		--text $(COMPARE_OUT)/fault/view_compare.txt > $(COMPARE_OUT)/fault/compare.log
	grep "^op_\* setup at SS: u_tile[0-7]/op_data\[84\] is [0-9.]* ps kinder in the view" $(COMPARE_OUT)/fault/compare.log

# targets that signoff does not measure: SLVT share per level and in all, tile utilization, tile channels
.PHONY: targets targets-fault

targets:
	@mkdir -p build/targets
	FLOW_LEVEL=top TARGETS_TILE_DB=$(FLOW_OUT)/tile/final.odb TARGETS_TILE_PLACED_DB=$(FLOW_OUT)/tile/place.odb \
		TARGETS_TOP_DB=$(FLOW_OUT)/top/final.odb TARGETS_OUT=build/targets/targets.txt $(OPENROAD) flow/targets.tcl

# the check must refuse a top whose tile u_tile1 stands 0.5 um further north
targets-fault:
	@mkdir -p build/targets
	FLOW_LEVEL=top FAULT_DB=$(FLOW_OUT)/top/final.odb FAULT_OUT=build/targets/fault.odb $(OPENROAD) tests/cases/targets_fault.tcl
	! FLOW_LEVEL=top TARGETS_TILE_DB=$(FLOW_OUT)/tile/final.odb TARGETS_TILE_PLACED_DB=$(FLOW_OUT)/tile/place.odb \
		TARGETS_TOP_DB=build/targets/fault.odb TARGETS_OUT=build/targets/fault.txt $(OPENROAD) flow/targets.tcl
	grep "TARGETS FAIL channel u_tile0 to u_tile1" build/targets/fault.txt
