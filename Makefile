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

# CI takes the tile to placement only, and the top's synthesis and early run read the placed tile's views;
# the top's floorplan and grid stages then run on them, since the grid stage's connectivity check
# (check_power_grid on VDD and VSS) stops on any cell of the floorplan that stands off the rails
ci: model-test ci-tile-gpl tile-early-views signoff-function floorplan-check
	$(MAKE) -o $(FLOW_OUT)/tile/smu_tile.lef early
	$(MAKE) -o $(FLOW_OUT)/tile/smu_tile.lef $(FLOW_OUT)/top/pdn.odb

# the whole sign-off: both levels from the RTL to GDS, signoff on the tile and then the top, and the
# project's own checks on the routed databases
SIGNOFF_OUT := build/signoff
# SIGNOFF_FLAGS=--release makes each level's sign-off run the release run, which allows nothing open
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-tile signoff-top signoff-own
signoff: signoff-tile signoff-top signoff-own

signoff-tile: tile-final tile-gds tile-views
	signoff run signoff/smu_tile.toml --out $(SIGNOFF_OUT)/smu_tile -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: signoff-tile top-final top-gds top-views
	signoff run signoff/smu_top.toml --out $(SIGNOFF_OUT)/smu_top -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The own checks run one at a time and in this order, since each -fault target reuses the timing data
# of the check before it; under make -j they ran side by side, and view-compare-fault copied the flat
# timing of view-compare while it was being written. -k runs every check after one that fails, and
# make still ends with an error.
signoff-own: signoff-top
	$(MAKE) -j1 -k scan-sim-tile scan-sim-top scan-sim-fault xcheck xcheck-fault targets targets-fault flat-timing flat-timing-fault spef-ports-fault view-compare view-compare-fault view-arcs view-arcs-fault

clean:
	rm -rf build/flow build/ci build/signoff build/handoff

# hand-off views of both levels and their manifest, from the build that sign-off read. The target has no
# prerequisites, so it never starts a flow stage: it copies what the build holds and fails, before it
# copies, on anything missing, on a verdict other than PASS and on a file that differs from sign-off's.
HANDOFF_FLOW ?= $(FLOW_OUT)
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_OUT ?= build/handoff

.PHONY: handoff handoff-fault
handoff:
	$(PYTHON) flow/handoff.py --flow $(HANDOFF_FLOW) --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF_OUT)

# the hand-off must refuse a build whose top has no readable verdict, a top verdict of OPEN, and a tile SS
# view that differs from the one that sign-off read
handoff-fault:
	@rm -rf build/handoff_fault && mkdir -p build/handoff_fault/signoff/smu_tile build/handoff_fault/signoff/smu_top
	cp $(HANDOFF_SIGNOFF)/smu_tile/report.json build/handoff_fault/signoff/smu_tile/
	cp tests/cases/handoff_fault_report.json build/handoff_fault/signoff/smu_top/report.json
	! $(PYTHON) flow/handoff.py --flow $(HANDOFF_FLOW) --signoff build/handoff_fault/signoff \
		--out build/handoff_fault/out > build/handoff_fault/handoff.log
	grep "^HANDOFF FAIL no verdict for smu_top" build/handoff_fault/handoff.log
	test ! -e build/handoff_fault/out
	for level in smu_tile smu_top; do \
		mkdir -p build/handoff_fault/open/$$level && ln -s $(abspath $(HANDOFF_SIGNOFF))/$$level/* build/handoff_fault/open/$$level/ || exit 1; \
	done
	rm build/handoff_fault/open/smu_top/report.json
	sed -f tests/cases/handoff_fault_verdict.sed $(HANDOFF_SIGNOFF)/smu_top/report.json > build/handoff_fault/open/smu_top/report.json
	! cmp -s $(HANDOFF_SIGNOFF)/smu_top/report.json build/handoff_fault/open/smu_top/report.json
	! $(PYTHON) flow/handoff.py --flow $(HANDOFF_FLOW) --signoff build/handoff_fault/open \
		--out build/handoff_fault/open_out > build/handoff_fault/open.log
	grep "^HANDOFF FAIL verdict for smu_top is OPEN in " build/handoff_fault/open.log
	test ! -e build/handoff_fault/open_out
	for level in tile top; do \
		mkdir -p build/handoff_fault/flow/$$level && ln -s $(abspath $(HANDOFF_FLOW))/$$level/* build/handoff_fault/flow/$$level/ || exit 1; \
	done
	rm build/handoff_fault/flow/tile/smu_tile_ss.lib
	sed -f tests/cases/view_fault_setup.sed $(HANDOFF_FLOW)/tile/smu_tile_ss.lib > build/handoff_fault/flow/tile/smu_tile_ss.lib
	! cmp -s $(HANDOFF_FLOW)/tile/smu_tile_ss.lib build/handoff_fault/flow/tile/smu_tile_ss.lib
	! $(PYTHON) flow/handoff.py --flow build/handoff_fault/flow --signoff $(HANDOFF_SIGNOFF) \
		--out build/handoff_fault/view_out > build/handoff_fault/view.log
	grep -E "^HANDOFF FAIL smu_tile_ss.lib differs from the file that sign-off of smu_t(ile|op) read as " build/handoff_fault/view.log
	test ! -e build/handoff_fault/view_out

# wall time of each flow stage that this build folder has run, from the .seconds files that the stages write
.PHONY: stage-times
stage-times:
	@ls $(FLOW_OUT)/tile/*.seconds $(FLOW_OUT)/top/*.seconds > /dev/null
	@cat $(FLOW_OUT)/tile/*.seconds $(FLOW_OUT)/top/*.seconds

# cells of the top by unit, synthesized and routed
CELLS_SYNTH ?= $(FLOW_OUT)/top/synth.v
CELLS_ROUTED ?= $(FLOW_OUT)/top/final.v

.PHONY: cell-count
cell-count:
	@mkdir -p build/cells
	$(PYTHON) flow/cell_count.py --synth $(CELLS_SYNTH) --routed $(CELLS_ROUTED) --rst build/cells/top_cells.rst

# hold buffers of the routed top by the class of path that they delay
HOLDS_NETLIST ?= $(FLOW_OUT)/top/final.v
HOLDS_FAULT_NETLIST ?= $(HOLDS_NETLIST)
HOLDS_OUT := build/holds

.PHONY: hold-classes hold-classes-fault
hold-classes:
	@mkdir -p $(HOLDS_OUT)
	$(PYTHON) flow/hold_classes.py $(HOLDS_NETLIST) --rst $(HOLDS_OUT)/hold_classes.rst

# the count must refuse a netlist in which one hold buffer drives a net without loads
hold-classes-fault:
	@mkdir -p $(HOLDS_OUT)/fault
	sed -f tests/cases/holds_fault.sed $(HOLDS_FAULT_NETLIST) > $(HOLDS_OUT)/fault/final.v
	! cmp -s $(HOLDS_FAULT_NETLIST) $(HOLDS_OUT)/fault/final.v
	! $(PYTHON) flow/hold_classes.py $(HOLDS_OUT)/fault/final.v --rst $(HOLDS_OUT)/fault/hold_classes.rst \
		> $(HOLDS_OUT)/fault/holds.log
	grep -E "^HOLDS FAIL .*(drives nothing on hold_fault_open|has no driver on )" $(HOLDS_OUT)/fault/holds.log
	rm $(HOLDS_OUT)/fault/final.v

# the top testbench on its own, as tb/README.rst builds it, and its frame run's checks on planted inputs
BENCH_OUT := build/bench

.PHONY: bench bench-fault

bench:
	@mkdir -p $(BENCH_OUT)/obj
	verilator --binary --timing -j 4 -Wno-fatal --top-module smu_tb -Mdir $(BENCH_OUT)/obj -o smu_tb \
		rtl/*.sv tb/fakeram_256x128.sv tb/ICGx1_ASAP7_75t_L.sv tb/smu_tb.sv > $(BENCH_OUT).log 2>&1 \
		|| { tail -20 $(BENCH_OUT).log; exit 1; }

# a deadline of 2 us, a case whose seed no longer meets its matches, and a clock too slow for the run's limit
bench-fault: bench
	rm -rf $(BENCH_OUT)/fault
	mkdir -p $(BENCH_OUT)/fault/tests/cases
	$(BENCH_OUT)/obj/smu_tb +test=frame +period_ns=0.938 +deadline_us=2 > $(BENCH_OUT)/fault/deadline.log
	grep "^BENCH FAIL frame .* deadline 2.00 us" $(BENCH_OUT)/fault/deadline.log
	cp -r tests/cases/frame $(BENCH_OUT)/fault/tests/cases/
	sed -i -f tests/cases/bench_fault_seed.sed $(BENCH_OUT)/fault/tests/cases/frame/frame.hex
	! cmp -s tests/cases/frame/frame.hex $(BENCH_OUT)/fault/tests/cases/frame/frame.hex
	cd $(BENCH_OUT)/fault && ../obj/smu_tb +test=frame +period_ns=0.938 > seed.log
	grep -m 1 "^BENCH FAIL frame .* match beat 0 expected" $(BENCH_OUT)/fault/seed.log
	$(BENCH_OUT)/obj/smu_tb +test=frame +period_ns=1.3 > $(BENCH_OUT)/fault/limit.log
	grep "^BENCH FAIL frame at 250000.000 ns: watchdog" $(BENCH_OUT)/fault/limit.log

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
# The routed databases give the wire length of the crossbar nets.
FLAT_TOP ?= build/signoff/smu_top
FLAT_TILE ?= build/signoff/smu_tile
FLAT_TOP_NETLIST ?= $(FLAT_TOP)/layout/final.v
FLAT_TILE_NETLIST ?= $(FLAT_TILE)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP)/parasitics/CORNER.spef
FLAT_TILE_SPEF ?= $(FLAT_TILE)/parasitics/CORNER.spef
FLAT_SDC ?= constraints/smu_top_func.sdc
FLAT_CLOCKS ?= propagated
FLAT_TOP_DB ?= $(FLOW_OUT)/top/final.odb
FLAT_TILE_DB ?= $(FLOW_OUT)/tile/final.odb
FLAT_OUT ?= build/flat

# $(call tile_spef,OUT,CORNER,VARIABLE): the tile's SPEF of the corner as the flat sessions read it, with the
# coupling capacitances of its port nets grounded (flow/spef_ports.py), in the shell variable; empty for none
define tile_spef
	$3=$(subst CORNER,$2,$(FLAT_TILE_SPEF)); \
	if [ -n "$$$3" ]; then \
		$(PYTHON) flow/spef_ports.py $$$3 $1/tile_$2.spef > $1/tile_$2.log 2>&1 \
			|| { cat $1/tile_$2.log; exit 1; }; \
		$3=$1/tile_$2.spef; \
	fi
endef

# $(call flat_sta,OUT,EXTRA_SDC): one sta session for each corner
define flat_sta
	@mkdir -p $1
	@rm -f $1/ss.data $1/ff.data
	@for corner in SS FF; do \
		echo "flat timing: $$corner"; \
		$(call tile_spef,$1,$$corner,tile_spef); \
		FLAT_CORNER=$$corner FLAT_OUT=$1 FLAT_SDC=$(FLAT_SDC) FLAT_SDC_EXTRA=$2 FLAT_CLOCKS=$(FLAT_CLOCKS) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
		FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) FLAT_TILE_SPEF=$$tile_spef \
		sta -no_init -no_splash -threads 4 -exit flow/flat_timing.tcl > $1/$$corner.log 2>&1 \
			|| { tail -20 $1/$$corner.log; echo "FLAT FAIL sta stopped at $$corner, see $1/$$corner.log"; exit 1; }; \
	done
endef

# $(call flat_wires,OUT,TOP_DB): routed length of the crossbar nets that the SS session found
define flat_wires
	FLAT_OUT=$1 FLAT_TOP_DB=$2 FLAT_TILE_DB=$(FLAT_TILE_DB) $(OPENROAD) -python flow/flat_wires.py \
		> $1/wires.log 2>&1 || { tail -20 $1/wires.log; echo "FLAT FAIL wire lengths not read, see $1/wires.log"; exit 1; }
endef

.PHONY: flat-timing flat-timing-fault spef-ports-fault

flat-timing:
	$(call flat_sta,$(FLAT_OUT),)
	$(call flat_wires,$(FLAT_OUT),$(FLAT_TOP_DB))
	$(PYTHON) flow/flat_table.py --ss $(FLAT_OUT)/ss.data --ff $(FLAT_OUT)/ff.data --wires $(FLAT_OUT)/wires.data \
		--rst $(FLAT_OUT)/crossbar_ss_ff.rst --text $(FLAT_OUT)/flat_timing.txt

# the table must refuse a crossbar that has lost most of its cycle, a hold miss at FF into the merge register
# that u_tile5 res_data[57] feeds, and a top in which the net into u_tile5 op_data[13] has lost its wire
flat-timing-fault:
	@mkdir -p $(FLAT_OUT)/fault
	cat tests/cases/flat_fault_period.sdc tests/cases/flat_fault_hold.sdc > $(FLAT_OUT)/fault/faults.sdc
	$(call flat_sta,$(FLAT_OUT)/fault,$(FLAT_OUT)/fault/faults.sdc)
	FAULT_DB=$(FLAT_TOP_DB) FAULT_OUT=$(FLAT_OUT)/fault/top.odb $(OPENROAD) -python tests/cases/flat_fault_wire.py \
		> $(FLAT_OUT)/fault/fault_wire.log 2>&1 || { tail -20 $(FLAT_OUT)/fault/fault_wire.log; exit 1; }
	$(call flat_wires,$(FLAT_OUT)/fault,$(FLAT_OUT)/fault/top.odb)
	rm $(FLAT_OUT)/fault/top.odb
	! $(PYTHON) flow/flat_table.py --ss $(FLAT_OUT)/fault/ss.data --ff $(FLAT_OUT)/fault/ff.data \
		--wires $(FLAT_OUT)/fault/wires.data \
		--rst $(FLAT_OUT)/fault/crossbar_ss_ff.rst --text $(FLAT_OUT)/fault/flat_timing.txt > $(FLAT_OUT)/fault/table.log
	grep "^FLAT FAIL [0-9]* crossbar entries miss, worst u_tile[0-7] setup at SS" $(FLAT_OUT)/fault/table.log
	grep "^FLAT FAIL .*; 1 crossbar nets have no routed length, first crossbar net of [^ ]* to u_tile5: [^ ]* is unrouted in the top database" \
		$(FLAT_OUT)/fault/table.log
	grep "^FLAT FAIL .*; path group clk hold at FF misses by [0-9.]* ps, [^ ]* to u_merge/capture_max\[5\]\[15\]" $(FLAT_OUT)/fault/table.log

# the SPEF copy must refuse a port net whose coupling capacitance names none of the net's nodes
spef-ports-fault:
	@mkdir -p $(FLAT_OUT)/fault
	! $(PYTHON) flow/spef_ports.py tests/cases/spef_ports_fault.spef $(FLAT_OUT)/fault/spef_ports.spef > $(FLAT_OUT)/fault/spef_ports.log 2>&1
	grep "^SPEF FAIL line 21 of tests/cases/spef_ports_fault.spef couples 0 nodes of net \*2" $(FLAT_OUT)/fault/spef_ports.log
	test ! -e $(FLAT_OUT)/fault/spef_ports.spef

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
		$(call tile_spef,$1,$$corner,tile_spef); \
		for constraints in func shift; do \
			for mode in $2; do \
				echo "view compare: $$corner $$constraints $$mode"; \
				name=$${lower}_$${constraints}_$$mode; \
				rm -f $1/$$name.tsv; \
				COMPARE_CORNER=$$corner COMPARE_MODE=$$mode COMPARE_OUT=$1/$$name.tsv \
				COMPARE_SDC=constraints/smu_top_$$constraints.sdc COMPARE_VIEW=$(subst CORNER,$$lower,$3) \
				COMPARE_TOP_NETLIST=$(FLAT_TOP_NETLIST) COMPARE_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
				COMPARE_TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) COMPARE_TILE_SPEF=$$tile_spef \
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

# tile views against the tile's own flat timing: clock to output at every output, early and late, at two
# clock slews and two loads, with the tile as its netlist and SPEF and again placed alone as its view;
# CORNER in a path stands for ss, ff or tt
ARCS_VIEWS ?= $(FLOW_OUT)/tile/smu_tile_CORNER.lib
ARCS_NETLIST ?= $(FLOW_OUT)/tile/final.v
ARCS_SPEF ?= $(FLOW_OUT)/tile/smu_tile_CORNER.spef
ARCS_OUT ?= build/view_arcs
ARCS_KINDER ?= 1.0
ARCS_HARSHER ?= 2.0
ARCS_LATE_HARSHER ?= 2.0
ARCS_LIMITS = --kinder $(ARCS_KINDER) --harsher $(ARCS_HARSHER) --late-harsher $(ARCS_LATE_HARSHER)

# $(call arcs_sta,OUT,MODES,VIEWS): one sta session for each corner and timing mode
define arcs_sta
	@mkdir -p $1
	@for corner in ss ff tt; do \
		for mode in $2; do \
			echo "view arcs: $$corner $$mode"; \
			name=$${corner}_$$mode; \
			rm -f $1/$$name.tsv; \
			ARCS_CORNER=$$corner ARCS_MODE=$$mode ARCS_OUT=$1/$$name.tsv ARCS_NETLIST=$(ARCS_NETLIST) \
			ARCS_SPEF=$(subst CORNER,$$corner,$(ARCS_SPEF)) ARCS_VIEW=$(subst CORNER,$$corner,$3) \
			sta -no_init -no_splash -threads 4 -exit flow/view_arcs.tcl > $1/$$name.log 2>&1 \
				|| { tail -20 $1/$$name.log; echo "VIEW ARCS FAIL sta stopped at $$name, see $1/$$name.log"; exit 1; }; \
		done; \
	done
endef

.PHONY: view-arcs view-arcs-fault

view-arcs:
	$(call arcs_sta,$(ARCS_OUT),flat view,$(ARCS_VIEWS))
	$(PYTHON) flow/view_arcs.py $(ARCS_OUT) $(ARCS_LIMITS) --text $(ARCS_OUT)/view_arcs.txt

# the comparison must refuse views whose early arcs are 30 ps too slow; it reuses the flat timing of view-arcs
view-arcs-fault:
	@mkdir -p $(ARCS_OUT)/fault
	cp $(ARCS_OUT)/*_flat.tsv $(ARCS_OUT)/fault/
	for corner in ss ff tt; do \
		$(PYTHON) tests/cases/view_fault_early.py $(subst CORNER,$$corner,$(ARCS_VIEWS)) $(ARCS_OUT)/fault/smu_tile_$$corner.lib || exit 1; \
	done
	$(call arcs_sta,$(ARCS_OUT)/fault,view,$(ARCS_OUT)/fault/smu_tile_CORNER.lib)
	! $(PYTHON) flow/view_arcs.py $(ARCS_OUT)/fault $(ARCS_LIMITS) --text $(ARCS_OUT)/fault/view_arcs.txt > $(ARCS_OUT)/fault/arcs.log
	grep "^SS early: [^ ]* [a-z]* at [0-9]* ps and [0-9]* fF is [0-9.]* ps kinder in the view" $(ARCS_OUT)/fault/arcs.log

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

# placed pins of the routed top by bus, edge and layer
PINS_DB ?= $(FLOW_OUT)/top/final.odb

.PHONY: pin-map
pin-map:
	@mkdir -p build/pins
	set -o pipefail; PIN_DB=$(PINS_DB) $(OPENROAD) flow/pin_map.tcl | grep "^PINS" > build/pins/top_pins.txt
	@cat build/pins/top_pins.txt
