# wsf_tile implementation stages
#
# Each stage writes build/wsf_tile/STAGE/ and saves a database there. A stage reruns when the content of
# its inputs changes: its inputs.sha256 is rewritten only when the hashes differ, so a touched but
# unchanged file starts nothing. Paths in it count from the checkout, so a build moved with its
# checkout to another folder is still current.

FLOW_HOME ?= /opt/orfs/flow
TILE_BUILD ?= build/wsf_tile
TILE_DIR := flow/tile
include $(TILE_DIR)/config.mk

TILE_THREADS := 8
TILE_OPENROAD := env OMP_NUM_THREADS=$(TILE_THREADS) openroad -no_init -no_splash -threads $(TILE_THREADS) -exit
TILE_TIME := /usr/bin/time -f 'elapsed %e s, peak %M kB'
TILE_SETTINGS := DESIGN_NAME TILE_RTL_DIR ABC_CLOCK_PERIOD_IN_PS CORNER SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_ARGS ABC_AREA \
  ASAP7_USE_VT TILE_DONT_USE TILE_DIE_SIDE TILE_UTILIZATION TILE_CORE_MARGIN TILE_KEEPOUT TILE_MIN_LAYER TILE_MAX_LAYER \
  TILE_SIGNAL_MIN_LAYER TILE_SCAN_CHAINS TILE_PLACE_DENSITY TILE_SPARE_CELLS TILE_SPARE_VT TILE_SPARE_PITCH \
  TILE_SPARE_REACH

TILE_REPAIR := $(TILE_DIR)/corners.tcl $(TILE_DIR)/reports.tcl $(TILE_DIR)/fences.tcl views/wsf_monitor_ff.lib views/wsf_monitor_tt.lib
TILE_COMMON := $(TILE_DIR)/config.mk flow/tile.mk $(TILE_DIR)/load.tcl views/wsf_monitor.lef \
  views/wsf_monitor_ss.lib flow/constraints/wsf_tile.flow.sdc flow/constraints/wsf_tile.boundary.sdc

# Content hash of a stage's inputs and settings
# $(1) stage, $(2) input files
define tile_inputs
$(TILE_BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $$(foreach v,$(TILE_SETTINGS),echo '$$(v)=$$($$(v))';) } | sed 's|$(CURDIR)/||g' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-check tile-cts tile-route tile-eco tile-final tile-views tile-all
FORCE:

# Synthesis (ORFS)
TILE_ORFS := $(abspath $(TILE_BUILD))/orfs
TILE_ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TILE_DIR)/config.mk) WORK_HOME=$(TILE_ORFS) NUM_CORES=$(TILE_THREADS) \
  TILE_ROOT=$(TILE_ROOT) TILE_RTL_DIR=$(abspath $(TILE_RTL_DIR)) DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_ORFS_RESULTS := $(TILE_ORFS)/results/asap7/wsf_tile/base

$(eval $(call tile_inputs,synth,$(VERILOG_FILES) $(TILE_COMMON)))
$(TILE_BUILD)/synth/1_synth.v: $(TILE_BUILD)/synth/inputs.sha256
	rm -rf $(TILE_ORFS)
	$(TILE_TIME) $(TILE_ORFS_MAKE) $(TILE_ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(TILE_BUILD)/synth/synth.log
	test -s $(TILE_ORFS_RESULTS)/1_2_yosys.v
	cp $(TILE_ORFS)/reports/asap7/wsf_tile/base/synth_stat.txt $(TILE_BUILD)/synth/synth_stat.txt
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $@
tile-synth: $(TILE_BUILD)/synth/1_synth.v

# Own stages in OpenROAD
# $(1) stage, $(2) script, $(3) database read, $(4) database written, $(5) further inputs
define tile_stage
$(eval $(call tile_inputs,$(1),$(3) $(TILE_DIR)/$(2) $(TILE_COMMON) $(5)))
$(TILE_BUILD)/$(1)/$(4): $(TILE_BUILD)/$(1)/inputs.sha256
	cd $(TILE_BUILD)/$(1) && rm -f $(4) && \
	  TILE_ROOT=$(CURDIR) TILE_INPUT=$(abspath $(3)) TILE_OUTPUT=$(abspath $(TILE_BUILD)/$(1)/$(4)) FLOW_HOME=$(FLOW_HOME) \
	  $(TILE_TIME) $(TILE_OPENROAD) $(CURDIR)/$(TILE_DIR)/$(2) > $(1).log 2>&1 || { tail -30 $(1).log; exit 1; }
	@grep -E '^(\[INFO TILE|elapsed)' $(TILE_BUILD)/$(1)/$(1).log || true
endef

$(eval $(call tile_stage,floorplan,floorplan.tcl,$(TILE_BUILD)/synth/1_synth.v,2_floorplan.odb,flow/common/spares.tcl))
$(eval $(call tile_stage,scan,scan.tcl,$(TILE_BUILD)/floorplan/2_floorplan.odb,3_scan.odb))
$(eval $(call tile_stage,pdn,pdn.tcl,$(TILE_BUILD)/scan/3_scan.odb,4_pdn.odb))
$(eval $(call tile_stage,place,place.tcl,$(TILE_BUILD)/pdn/4_pdn.odb,5_place.odb,$(TILE_DIR)/reports.tcl $(TILE_DIR)/fences.tcl flow/common/spares.tcl))
$(eval $(call tile_stage,cts,cts.tcl,$(TILE_BUILD)/place/5_place.odb,6_cts.odb,$(TILE_REPAIR)))
$(eval $(call tile_stage,groute,groute.tcl,$(TILE_BUILD)/cts/6_cts.odb,7_groute.odb,$(TILE_REPAIR)))
$(eval $(call tile_stage,route,route.tcl,$(TILE_BUILD)/groute/7_groute.odb,8_route.odb,$(TILE_REPAIR)))
$(eval $(call tile_stage,eco,eco.tcl,$(TILE_BUILD)/route/8_route.odb,9_eco.odb,$(TILE_REPAIR)))
$(eval $(call tile_stage,final,final.tcl,$(TILE_BUILD)/eco/9_eco.odb,6_final.odb,$(TILE_REPAIR)))

$(foreach suffix,def v sdc spef,$(TILE_BUILD)/final/6_final.$(suffix)): $(TILE_BUILD)/final/6_final.odb ;

# GDS: the DEF merged with the cells' layouts, cells kept as instances. The .lyt names its LEFs relative to
# the DEF's folder, so it is generated there. The monitor is a black box with no layout.
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath views/wsf_monitor.lef)
TILE_CELL_GDS := $(foreach vt,R L SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TILE_BUILD)/final/6_final.gds: $(TILE_BUILD)/final/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TILE_BUILD)/final/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(TILE_BUILD)/final
	cd $(TILE_BUILD)/final && GDS_ALLOW_EMPTY=wsf_monitor klayout -zz -rd design_name=wsf_tile -rd in_def=6_final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=6_final.new.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	mv $(@D)/6_final.new.gds $@

# Hand-off views, one session a corner
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_CORNER_ss := slow
TILE_VIEW_CORNER_tt := typical
TILE_VIEW_CORNER_ff := fast
$(TILE_VIEWS)/wsf_tile_%.lib: $(TILE_BUILD)/final/6_final.odb $(TILE_DIR)/views.tcl $(TILE_DIR)/abstract_border.py $(TILE_DIR)/view_edges.py $(TILE_REPAIR)
	@mkdir -p $(@D)
	TILE_ROOT=$(CURDIR) TILE_INPUT=$(abspath $<) TILE_SPEF=$(abspath $(TILE_BUILD)/final/6_final.spef) \
	  TILE_CORNERS=$(TILE_VIEW_CORNER_$*) TILE_VIEW=$* TILE_OUTPUT=$(abspath $@) FLOW_HOME=$(FLOW_HOME) \
	  $(if $(filter ss,$*),TILE_ABSTRACT=$(abspath $(TILE_VIEWS)/wsf_tile.lef)) \
	  $(TILE_OPENROAD) $(TILE_DIR)/views.tcl > $(TILE_VIEWS)/views_$*.log 2>&1 || { tail -20 $(TILE_VIEWS)/views_$*.log; exit 1; }
$(TILE_VIEWS)/wsf_tile.lef: $(TILE_VIEWS)/wsf_tile_ss.lib
$(TILE_VIEWS)/wsf_tile.%: $(TILE_BUILD)/final/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# Layout pictures
$(TILE_BUILD)/pictures/%.png: $(TILE_DIR)/picture.tcl
	@mkdir -p $(@D)
	TILE_ROOT=$(CURDIR) TILE_INPUT=$(abspath $(filter %.odb,$^)) TILE_PICTURE=$(abspath $@) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(TILE_OPENROAD) $(TILE_DIR)/picture.tcl > $(@:.png=.log) 2>&1 || { tail -5 $(@:.png=.log); exit 1; }
$(TILE_BUILD)/pictures/5_place.png: $(TILE_BUILD)/place/5_place.odb
$(TILE_BUILD)/pictures/6_final.png: $(TILE_BUILD)/final/6_final.odb

# Clock slew at the typical corner
$(TILE_BUILD)/cts/clock_slew.log: $(TILE_BUILD)/cts/6_cts.odb $(TILE_DIR)/clock_slew.tcl
	TILE_ROOT=$(CURDIR) TILE_INPUT=$(abspath $<) TILE_CORNERS=typical FLOW_HOME=$(FLOW_HOME) \
	  $(TILE_OPENROAD) $(TILE_DIR)/clock_slew.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@
	@grep '^\[INFO TILE' $@

tile-floorplan: $(TILE_BUILD)/floorplan/2_floorplan.odb
tile-scan: $(TILE_BUILD)/scan/3_scan.odb
tile-pdn: $(TILE_BUILD)/pdn/4_pdn.odb
tile-place: $(TILE_BUILD)/place/5_place.odb
tile-cts: $(TILE_BUILD)/cts/6_cts.odb $(TILE_BUILD)/cts/clock_slew.log
tile-route: $(TILE_BUILD)/route/8_route.odb
tile-eco: $(TILE_BUILD)/eco/9_eco.odb
tile-final: $(TILE_BUILD)/final/6_final.odb $(TILE_BUILD)/final/6_final.gds $(TILE_BUILD)/pictures/6_final.png
tile-views: $(foreach corner,ss tt ff,$(TILE_VIEWS)/wsf_tile_$(corner).lib) $(TILE_VIEWS)/wsf_tile.lef \
  $(foreach suffix,v spef sdc,$(TILE_VIEWS)/wsf_tile.$(suffix))
tile-all: tile-place $(TILE_BUILD)/pictures/5_place.png tile-cts tile-route tile-eco tile-final tile-views

# Floorplan and scan targets on the placed tile
tile-check: $(TILE_BUILD)/place/5_place.odb
	TILE_ROOT=$(CURDIR) TILE_FLOORPLAN=$(TILE_BUILD)/scan/3_scan.odb TILE_PLACED=$< FLOW_HOME=$(FLOW_HOME) \
	  $(TILE_OPENROAD) $(TILE_DIR)/check_floorplan.tcl
