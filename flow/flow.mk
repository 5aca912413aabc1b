# paths count from the repository root, where make runs

FLOW_OUT := build/flow
OPENROAD := openroad -no_init -threads 4 -exit
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=4 \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# A stage reruns when the content of its inputs changes: its .hash file is rewritten only then.
# Each stage writes its wall time in seconds, lock wait included, beside its log (make stage-times), and
# the commit that it ran at, which make handoff names.
# Stages of one level write in place, so two runs of a level take turns on its lock file.
define content_hash
	@mkdir -p $(dir $1)
	@sha256sum $2 | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# $(call stage,LEVEL,STAGE,SCRIPT,INPUTS,OUTPUT)
# Every top stage reads the tile's views through flow/load.tcl, so they count among its inputs.
define stage
$(FLOW_OUT)/$1/$2.hash: $4 $3 flow/load.tcl $(if $(filter top,$1),$(TILE_VIEWS)) FLOW_FORCE
	$$(call content_hash,$$@,$$(filter-out FLOW_FORCE,$$^))
$(FLOW_OUT)/$1/$(or $5,$2.odb): $(FLOW_OUT)/$1/$2.hash
	@echo "flow: $1 $2"
	@start=$$$$(date +%s); FLOW_LEVEL=$1 flock $(FLOW_OUT)/$1/.lock $(OPENROAD) $3 > $(FLOW_OUT)/$1/$2.log 2>&1 \
		|| { tail -30 $(FLOW_OUT)/$1/$2.log; exit 1; }; \
		echo "$1 $2 $$$$(( $$$$(date +%s) - start ))" > $(FLOW_OUT)/$1/$2.seconds; \
		{ git describe --always --abbrev=7 --dirty=-changed --exclude='*' 2>/dev/null || echo "no git checkout"; } \
			> $(FLOW_OUT)/$1/$2.commit
endef

# $(call gds,LEVEL,DESIGN,GDS_FILES): the final DEF streamed out with the cells' layouts merged in, through
# a KLayout technology whose LEF paths are written for this level's folder
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
define gds
$(FLOW_OUT)/$1/klayout.lyt: $(KIT)/KLayout/asap7.lyt $(FLOW_OUT)/$1/final.odb
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $$@ \
		--lef-files $(KIT_LEFS) $(if $(filter top,$1),$(KIT)/lef/fakeram_256x128.lef $(abspath $(FLOW_OUT)/tile/smu_tile.lef)) \
		--reference-dir $(abspath $(FLOW_OUT)/$1)
$(FLOW_OUT)/$1/$2.gds: $(FLOW_OUT)/$1/final.odb $(FLOW_OUT)/$1/klayout.lyt $3
	@echo "flow: $1 gds"
	@klayout -zz -rd design_name=$2 -rd in_def=$(FLOW_OUT)/$1/final.def -rd in_files="$3" -rd seal_file="" \
		-rd out_file=$$@ -rd tech_file=$(FLOW_OUT)/$1/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_OUT)/$1/gds.log 2>&1 || (tail -30 $(FLOW_OUT)/$1/gds.log; exit 1)
endef

.PHONY: FLOW_FORCE
FLOW_FORCE:

# tile synthesis
TILE_RTL := rtl/smu_tile.sv $(sort $(wildcard rtl/smu_tile_*.sv)) rtl/smu_weight.sv rtl/smu_weight_table.sv rtl/smu_clock_gate.sv
TILE_ORFS := $(abspath $(FLOW_OUT)/tile/orfs)

$(FLOW_OUT)/tile/synth.hash: $(TILE_RTL) flow/synth_tile.mk constraints/smu_tile_func.sdc FLOW_FORCE
	$(call content_hash,$@,$(filter-out FLOW_FORCE,$^))
$(FLOW_OUT)/tile/synth.v: $(FLOW_OUT)/tile/synth.hash
	@echo "flow: tile synthesis"
	@mkdir -p $(FLOW_OUT)/tile && rm -rf $(TILE_ORFS)
	@start=$$(date +%s); flock $(FLOW_OUT)/tile/.lock $(ORFS) DESIGN_CONFIG=$(abspath flow/synth_tile.mk) WORK_HOME=$(TILE_ORFS) synth > $(FLOW_OUT)/tile/synth.log 2>&1 \
		|| { tail -30 $(FLOW_OUT)/tile/synth.log; exit 1; }; \
		echo "tile synth $$(( $$(date +%s) - start ))" > $(FLOW_OUT)/tile/synth.seconds
	@cp $(TILE_ORFS)/results/asap7/smu_tile/base/1_2_yosys.v $@

# tile stages
TILE_SDC := constraints/smu_tile_func.sdc constraints/smu_tile_shift.sdc flow/stage_setup.tcl
$(eval $(call stage,tile,floorplan,flow/tile_floorplan.tcl,$(FLOW_OUT)/tile/synth.v))
$(eval $(call stage,tile,pdn,flow/tile_pdn.tcl,$(FLOW_OUT)/tile/floorplan.odb))
$(eval $(call stage,tile,scan,flow/scan_swap.tcl,$(FLOW_OUT)/tile/pdn.odb))
$(eval $(call stage,tile,global_place,flow/global_place.tcl,$(FLOW_OUT)/tile/scan.odb $(TILE_SDC)))
$(eval $(call stage,tile,scan_stitch,flow/scan_stitch.tcl,$(FLOW_OUT)/tile/global_place.odb $(TILE_SDC)))
$(eval $(call stage,tile,place,flow/place.tcl,$(FLOW_OUT)/tile/scan_stitch.odb $(TILE_SDC)))
$(eval $(call stage,tile,report,flow/report.tcl,$(FLOW_OUT)/tile/place.odb $(TILE_SDC) flow/layout_png.py,place_report.txt))

$(eval $(call stage,tile,cts,flow/cts.tcl,$(FLOW_OUT)/tile/place.odb $(TILE_SDC)))
$(eval $(call stage,tile,groute,flow/groute.tcl,$(FLOW_OUT)/tile/cts.odb $(TILE_SDC)))
$(eval $(call stage,tile,droute,flow/droute.tcl,$(FLOW_OUT)/tile/groute.odb $(TILE_SDC)))
$(eval $(call stage,tile,eco,flow/eco.tcl,$(FLOW_OUT)/tile/droute.odb flow/extract.tcl flow/eco_repair.tcl flow/eco_route.tcl $(TILE_SDC)))
$(eval $(call stage,tile,patch,flow/eco_patch.tcl,$(FLOW_OUT)/tile/eco.odb flow/patch_pass.tcl flow/extract.tcl $(TILE_SDC)))
$(eval $(call stage,tile,swap,flow/eco_swap.tcl,$(FLOW_OUT)/tile/patch.odb flow/extract.tcl $(TILE_SDC)))
$(eval $(call stage,tile,legalize,flow/eco_legalize.tcl,$(FLOW_OUT)/tile/swap.odb $(TILE_SDC),legal.odb))
$(eval $(call stage,tile,finish,flow/finish.tcl,$(FLOW_OUT)/tile/legal.odb $(TILE_SDC),final.odb))
$(FLOW_OUT)/tile/final_report.hash: $(FLOW_OUT)/tile/final.odb flow/report.tcl flow/load.tcl $(TILE_SDC) flow/layout_png.py FLOW_FORCE
	$(call content_hash,$@,$(filter-out FLOW_FORCE,$^))
$(FLOW_OUT)/tile/final_report.txt: $(FLOW_OUT)/tile/final_report.hash
	@echo "flow: tile final report"
	@FLOW_LEVEL=tile FLOW_STAGE=final flock $(FLOW_OUT)/tile/.lock $(OPENROAD) flow/report.tcl > $(FLOW_OUT)/tile/final_report.log 2>&1 \
		|| (tail -30 $(FLOW_OUT)/tile/final_report.log; exit 1)
$(eval $(call gds,tile,smu_tile,$(KIT_GDS)))

# tile views for the top, from the routed tile: the abstract, then a timing model at each corner in a
# session of its own, whose sweep of slews is then joined into the corner's Liberty
$(FLOW_OUT)/tile/views.hash: $(FLOW_OUT)/tile/final.odb flow/views.tcl flow/view_tables.py flow/load.tcl $(TILE_SDC) FLOW_FORCE
	$(call content_hash,$@,$(filter-out FLOW_FORCE,$^))
$(FLOW_OUT)/tile/smu_tile.lef: $(FLOW_OUT)/tile/views.hash
	@echo "flow: tile views"
	@rm -f $(FLOW_OUT)/tile/views.log
	@for corners in "ss ff" ss ff tt; do \
		FLOW_LEVEL=tile FLOW_CORNERS="$$corners" flock $(FLOW_OUT)/tile/.lock $(OPENROAD) flow/views.tcl >> $(FLOW_OUT)/tile/views.log 2>&1 \
			|| { tail -30 $(FLOW_OUT)/tile/views.log; exit 1; }; \
		[ "$$corners" = "ss ff" ] || $(PYTHON) flow/view_tables.py $(FLOW_OUT)/tile/views_$$corners $(FLOW_OUT)/tile/smu_tile_$$corners.lib >> $(FLOW_OUT)/tile/views.log 2>&1 \
			|| { tail -5 $(FLOW_OUT)/tile/views.log; exit 1; }; \
	done
$(FLOW_OUT)/tile/smu_tile_ss.lib $(FLOW_OUT)/tile/smu_tile_ff.lib $(FLOW_OUT)/tile/smu_tile_tt.lib: $(FLOW_OUT)/tile/smu_tile.lef

# CI stops the tile at placement, so the top's early run there reads views of the placed tile
tile-early-views: $(FLOW_OUT)/tile/place.odb
	@echo "flow: tile early views"
	@rm -f $(FLOW_OUT)/tile/views.log
	@for corners in "ss ff" ss ff tt; do \
		FLOW_LEVEL=tile FLOW_VIEWS_DB=place FLOW_CORNERS="$$corners" flock $(FLOW_OUT)/tile/.lock $(OPENROAD) flow/views.tcl >> $(FLOW_OUT)/tile/views.log 2>&1 \
			|| { tail -30 $(FLOW_OUT)/tile/views.log; exit 1; }; \
		[ "$$corners" = "ss ff" ] || $(PYTHON) flow/view_tables.py $(FLOW_OUT)/tile/views_$$corners $(FLOW_OUT)/tile/smu_tile_$$corners.lib >> $(FLOW_OUT)/tile/views.log 2>&1 \
			|| { tail -5 $(FLOW_OUT)/tile/views.log; exit 1; }; \
	done

.PHONY: tile-synth tile-place tile-early-views tile-report tile-route tile-final tile-gds tile-views check-floorplan-tile check-floorplan-tile-fault ci-tile-gpl
tile-synth: $(FLOW_OUT)/tile/synth.v
tile-place: $(FLOW_OUT)/tile/place.odb
tile-report: $(FLOW_OUT)/tile/place_report.txt
tile-route: $(FLOW_OUT)/tile/droute.odb
tile-final: $(FLOW_OUT)/tile/final_report.txt
tile-gds: $(FLOW_OUT)/tile/smu_tile.gds
tile-views: $(FLOW_OUT)/tile/smu_tile.lef

check-floorplan-tile: $(FLOW_OUT)/tile/place.odb
	FLOW_LEVEL=tile FLOW_DB=$< $(OPENROAD) flow/check_floorplan.tcl

# the check must refuse a tile with one pin moved off the west edge
check-floorplan-tile-fault: $(FLOW_OUT)/tile/place.odb
	FLOW_LEVEL=tile $(OPENROAD) flow/fault_pin.tcl > $(FLOW_OUT)/tile/fault_pin.log 2>&1
	! FLOW_LEVEL=tile FLOW_DB=$(FLOW_OUT)/tile/fault_pin.odb $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_OUT)/tile/fault_check.log 2>&1
	grep "tile pin res_valid is on the east edge" $(FLOW_OUT)/tile/fault_check.log

# CI: the tile through global placement and chain stitching, then constraints, macros and supplies in each mode
ci-tile-gpl: $(FLOW_OUT)/tile/scan_stitch.odb
	FLOW_LEVEL=tile FLOW_MODE=func $(OPENROAD) flow/ci_checks.tcl
	FLOW_LEVEL=tile FLOW_MODE=shift $(OPENROAD) flow/ci_checks.tcl

# top synthesis, with the tile and the banks' SRAMs as macros
TOP_RTL := $(filter-out rtl/smu_tile%,$(sort $(wildcard rtl/*.sv)))
TOP_ORFS := $(abspath $(FLOW_OUT)/top/orfs)
TILE_VIEWS := $(FLOW_OUT)/tile/smu_tile.lef $(FLOW_OUT)/tile/smu_tile_ss.lib $(FLOW_OUT)/tile/smu_tile_ff.lib

# synthesis sees the tile as a black box of its RTL's ports and the floorplan as an outline, so only
# those start them again; the tile's timing views are read from the clock tree on
$(FLOW_OUT)/top/synth.hash: $(TOP_RTL) rtl/smu_tile.sv flow/synth_top.mk flow/synth_memories.tcl constraints/smu_top_func.sdc FLOW_FORCE
	$(call content_hash,$@,$(filter-out FLOW_FORCE,$^))
$(FLOW_OUT)/top/synth.v: $(FLOW_OUT)/top/synth.hash | $(TILE_VIEWS)
	@echo "flow: top synthesis"
	@mkdir -p $(FLOW_OUT)/top && rm -rf $(TOP_ORFS)
	@start=$$(date +%s); flock $(FLOW_OUT)/top/.lock $(ORFS) DESIGN_CONFIG=$(abspath flow/synth_top.mk) WORK_HOME=$(TOP_ORFS) synth > $(FLOW_OUT)/top/synth.log 2>&1 \
		|| { tail -30 $(FLOW_OUT)/top/synth.log; exit 1; }; \
		echo "top synth $$(( $$(date +%s) - start ))" > $(FLOW_OUT)/top/synth.seconds
	@cp $(TOP_ORFS)/results/asap7/smu_top/base/1_2_yosys.v $@

# top stages
TOP_SDC := constraints/smu_top_func.sdc constraints/smu_top_shift.sdc flow/stage_setup.tcl
$(eval $(call stage,top,floorplan,flow/top_floorplan.tcl,$(FLOW_OUT)/top/synth.v $(FLOW_OUT)/tile/smu_tile.lef))
$(eval $(call stage,top,pdn,flow/top_pdn.tcl,$(FLOW_OUT)/top/floorplan.odb))
$(eval $(call stage,top,scan,flow/scan_swap.tcl,$(FLOW_OUT)/top/pdn.odb))
$(eval $(call stage,top,global_place,flow/global_place.tcl,$(FLOW_OUT)/top/scan.odb $(TOP_SDC)))
$(eval $(call stage,top,scan_stitch,flow/top_scan_stitch.tcl,$(FLOW_OUT)/top/global_place.odb flow/scan_stitch.tcl $(TOP_SDC)))
$(eval $(call stage,top,place,flow/place.tcl,$(FLOW_OUT)/top/scan_stitch.odb $(TOP_SDC)))
$(eval $(call stage,top,report,flow/report.tcl,$(FLOW_OUT)/top/place.odb $(TOP_SDC) flow/layout_png.py,place_report.txt))

$(eval $(call stage,top,cts,flow/cts.tcl,$(FLOW_OUT)/top/place.odb $(TOP_SDC) flow/clock_balance.tcl))
$(eval $(call stage,top,groute,flow/groute.tcl,$(FLOW_OUT)/top/cts.odb $(TOP_SDC)))
$(eval $(call stage,top,droute,flow/droute.tcl,$(FLOW_OUT)/top/groute.odb $(TOP_SDC)))
$(eval $(call stage,top,eco,flow/eco.tcl,$(FLOW_OUT)/top/droute.odb flow/extract.tcl flow/eco_repair.tcl flow/eco_route.tcl $(TOP_SDC)))
# After its ECO stage the top has one stage of repairs on the route, the hold stage, which also makes the
# repairs of the tile's patch and swap stages and moves late leaf clock drivers, one route a pass
# (flow/eco_hold.tcl; flow/eco_clocks.tcl is no longer in the build)
$(eval $(call stage,top,hold,flow/eco_hold.tcl,$(FLOW_OUT)/top/eco.odb flow/extract.tcl $(TOP_SDC)))
$(eval $(call stage,top,legalize,flow/eco_legalize.tcl,$(FLOW_OUT)/top/hold.odb $(TOP_SDC),legal.odb))
$(eval $(call stage,top,finish,flow/finish.tcl,$(FLOW_OUT)/top/legal.odb $(TOP_SDC),final.odb))
$(FLOW_OUT)/top/final_report.hash: $(FLOW_OUT)/top/final.odb flow/report.tcl flow/load.tcl $(TOP_SDC) flow/layout_png.py FLOW_FORCE
	$(call content_hash,$@,$(filter-out FLOW_FORCE,$^))
$(FLOW_OUT)/top/final_report.txt: $(FLOW_OUT)/top/final_report.hash
	@echo "flow: top final report"
	@FLOW_LEVEL=top FLOW_STAGE=final flock $(FLOW_OUT)/top/.lock $(OPENROAD) flow/report.tcl > $(FLOW_OUT)/top/final_report.log 2>&1 \
		|| (tail -30 $(FLOW_OUT)/top/final_report.log; exit 1)

# the kit's SRAM abstract has no layout, so its cells stay empty in the stream
$(FLOW_OUT)/top/smu_top.gds: export GDS_ALLOW_EMPTY = fakeram.*
$(eval $(call gds,top,smu_top,$(KIT_GDS) $(FLOW_OUT)/tile/smu_tile.gds))

# the top's abstract for the SoC, from the routed top, with its blockages cut to the L
$(FLOW_OUT)/top/views.hash: $(FLOW_OUT)/top/final.odb flow/top_abstract.tcl FLOW_FORCE
	$(call content_hash,$@,$(filter-out FLOW_FORCE,$^))
$(FLOW_OUT)/top/smu_top.lef: $(FLOW_OUT)/top/views.hash
	@echo "flow: top views"
	@ABSTRACT_DB=$(FLOW_OUT)/top/final.odb ABSTRACT_LEF=$@ flock $(FLOW_OUT)/top/.lock $(OPENROAD) flow/top_abstract.tcl \
		> $(FLOW_OUT)/top/views.log 2>&1 || (tail -30 $(FLOW_OUT)/top/views.log; exit 1)

.PHONY: top-synth top-place top-report top-route top-final top-gds top-views check-floorplan-top
top-synth: $(FLOW_OUT)/top/synth.v
top-place: $(FLOW_OUT)/top/place.odb
top-report: $(FLOW_OUT)/top/place_report.txt
top-route: $(FLOW_OUT)/top/droute.odb
top-final: $(FLOW_OUT)/top/final_report.txt
top-gds: $(FLOW_OUT)/top/smu_top.gds
top-views: $(FLOW_OUT)/top/smu_top.lef

check-floorplan-top: $(FLOW_OUT)/top/place.odb
	FLOW_LEVEL=top FLOW_DB=$< $(OPENROAD) flow/check_floorplan.tcl

# routing demand from the global-route guides, per 20 um bin, with the L's inner corner listed
$(FLOW_OUT)/%/groute_usage.txt: $(FLOW_OUT)/%/groute.odb flow/congestion.tcl
	FLOW_LEVEL=$* $(OPENROAD) flow/congestion.tcl > $(FLOW_OUT)/$*/congestion.log 2>&1 || (tail -30 $(FLOW_OUT)/$*/congestion.log; exit 1)

.PHONY: tile-congestion top-congestion
tile-congestion: $(FLOW_OUT)/tile/groute_usage.txt
top-congestion: $(FLOW_OUT)/top/groute_usage.txt
