# wsf_fabric flow: synthesis, floorplan, power grid, placement, clock tree, routing and GDS
# into build/wsf_fabric
#
# Each stage reruns when the content of its inputs changes. A stage depends on
# a key file that holds a hash of its inputs and settings, and the key is only
# rewritten when that hash differs, so file dates never trigger a rebuild.

FABRIC_BUILD := build/wsf_fabric
FABRIC_FLOW := flow/fabric
FABRIC_SDC := flow/constraints/wsf_fabric.flow.sdc flow/constraints/wsf_fabric.func.sdc
FABRIC_THREADS := 12

# Tile views
# The abstract is the tile flow's own LEF once it writes one. Until then it is
# written from the tile's latest database (routed, placed, then power grid),
# and without any database from the planned outline.
FABRIC_TILE_VIEWS := build/wsf_tile/views
FABRIC_TILE_ODB ?= $(firstword $(wildcard build/wsf_tile/final/6_final.odb build/wsf_tile/place/5_place.odb build/wsf_tile/pdn/4_pdn.odb))
FABRIC_TILE_LEF := $(wildcard $(FABRIC_TILE_VIEWS)/wsf_tile.lef)
FABRIC_TILE_SOURCE := $(or $(FABRIC_TILE_LEF),$(FABRIC_TILE_ODB),$(FABRIC_FLOW)/tile_outline.tcl)
# The keys name the tile's Liberty files by a pattern that the shell expands when the key is
# taken, not when make starts, so a make that writes the views first hashes the views it wrote.
FABRIC_TILE_LIBS := $(FABRIC_TILE_VIEWS)/wsf_tile_*.lib
FABRIC_TILE_GDS := build/wsf_tile/final/6_final.gds

# The tile flow's views as the later stages read them. The hold round and the
# final stage take them even when the layout was routed before they existed:
# the final stage puts the tile's own LEF in place of the routed abstract when
# its size and pins match.
FABRIC_VIEW_LIBS := $(FABRIC_TILE_VIEWS)/wsf_tile_*.lib
FABRIC_VIEW_LEF := $(wildcard $(FABRIC_TILE_VIEWS)/wsf_tile.lef)

FABRIC_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Spare cells: one cluster of these masters at most FABRIC_SPARE_PITCH um apart along every channel, LVT
FABRIC_SPARE_CELLS := INVx1 INVx1 INVx1 NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 AOI21x1 OAI21x1 XOR2x1 XOR2x1 AO22x1 BUFx2 BUFx4 SDFHx1
FABRIC_SPARE_VT := L
FABRIC_SPARE_PITCH := 28.8
FABRIC_SPARE_REACH := 22
FABRIC_SPARES := $(FABRIC_SPARE_CELLS) $(FABRIC_SPARE_VT) $(FABRIC_SPARE_PITCH) $(FABRIC_SPARE_REACH)
FABRIC_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FABRIC_FLOW)/config.mk PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(FABRIC_BUILD)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(FABRIC_THREADS) DONT_USE_CELLS='$(FABRIC_DONT_USE)'
FABRIC_OPENROAD := FABRIC_BUILD=$(FABRIC_BUILD) FABRIC_FLOW=$(FABRIC_FLOW) FABRIC_TILE_VIEWS=$(FABRIC_TILE_VIEWS) \
	FABRIC_SPARE_CELLS='$(FABRIC_SPARE_CELLS)' FABRIC_SPARE_VT=$(FABRIC_SPARE_VT) FABRIC_SPARE_PITCH=$(FABRIC_SPARE_PITCH) \
	OMP_NUM_THREADS=$(FABRIC_THREADS) openroad -exit -no_init -threads $(FABRIC_THREADS)

# Hash of the listed files and settings
# $(1) stage, $(2) files, $(3) settings
define fabric_key
$(FABRIC_BUILD)/$(1).key: fabric-always
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# One OpenROAD stage: $(1) script, $(2) log
define fabric_run
	$(FABRIC_OPENROAD) $(FABRIC_FLOW)/$(1) > $(FABRIC_BUILD)/$(2) 2>&1 || { tail -40 $(FABRIC_BUILD)/$(2); exit 1; }
endef

.PHONY: fabric-always fabric-synth fabric-floorplan fabric-pdn fabric-place fabric-cts fabric-groute fabric-route fabric-eco fabric-final fabric-all fabric-bumps
fabric-always:

FABRIC_RTL = $(sort $(wildcard rtl/*.v))
FABRIC_COMMON = $(FABRIC_FLOW)/setup.tcl $(FABRIC_SDC) $(FABRIC_TILE_LIBS)

$(eval $(call fabric_key,synth,$(FABRIC_RTL) $(FABRIC_FLOW)/config.mk flow/constraints/wsf_fabric.flow.sdc,$(FABRIC_DONT_USE)))
$(eval $(call fabric_key,tile_lef,$(FABRIC_TILE_SOURCE) $(FABRIC_FLOW)/tile_abstract.tcl,$(FABRIC_TILE_SOURCE)))
$(eval $(call fabric_key,floorplan,$(FABRIC_BUILD)/synth.v $(FABRIC_BUILD)/wsf_tile.lef $(FABRIC_FLOW)/floorplan.tcl $(FABRIC_FLOW)/scan_swap.tcl $(FABRIC_COMMON),$(FABRIC_THREADS)))
$(eval $(call fabric_key,pdn,$(FABRIC_BUILD)/floorplan.odb $(FABRIC_FLOW)/pdn.tcl $(FABRIC_FLOW)/rail_vias.tcl $(FABRIC_FLOW)/bumps.tcl $(FABRIC_COMMON),$(FABRIC_THREADS)))
$(eval $(call fabric_key,place,$(FABRIC_BUILD)/pdn.odb $(FABRIC_FLOW)/place.tcl $(FABRIC_FLOW)/ring_pins.tcl $(FABRIC_FLOW)/ring_links.tcl $(FABRIC_FLOW)/ring_report.tcl $(FABRIC_FLOW)/clock_tree.tcl $(FABRIC_FLOW)/scan_stitch.tcl flow/common/spares.tcl $(FABRIC_COMMON),$(FABRIC_THREADS) $(FABRIC_SPARES)))
$(eval $(call fabric_key,cts,$(FABRIC_BUILD)/placed.odb $(FABRIC_FLOW)/cts.tcl $(FABRIC_FLOW)/clock_channels.tcl $(FABRIC_FLOW)/channels.tcl $(FABRIC_FLOW)/clock_figures.tcl $(FABRIC_FLOW)/ring_report.tcl $(FABRIC_COMMON),$(FABRIC_THREADS)))
$(eval $(call fabric_key,groute,$(FABRIC_BUILD)/cts.odb $(FABRIC_FLOW)/groute.tcl $(FABRIC_FLOW)/clock_figures.tcl $(FABRIC_FLOW)/ring_report.tcl $(FABRIC_COMMON),$(FABRIC_THREADS)))
$(eval $(call fabric_key,route,$(FABRIC_BUILD)/global_routed.odb $(FABRIC_FLOW)/route.tcl $(FABRIC_COMMON),$(FABRIC_THREADS)))
$(eval $(call fabric_key,eco,$(FABRIC_BUILD)/routed.odb $(FABRIC_FLOW)/extract.tcl $(FABRIC_FLOW)/eco.tcl $(FABRIC_FLOW)/eco_apply.tcl $(FABRIC_FLOW)/ring_report.tcl $(FABRIC_VIEW_LIBS) $(FABRIC_COMMON),$(FABRIC_THREADS)))
$(eval $(call fabric_key,final,$(FABRIC_BUILD)/eco.odb $(FABRIC_FLOW)/final.tcl flow/handoff/clean_gds.py $(FABRIC_TILE_GDS) $(FABRIC_VIEW_LEF) $(FABRIC_COMMON),$(FABRIC_THREADS)))

# Each key is taken once the stage before it is up to date
$(FABRIC_BUILD)/floorplan.key: $(FABRIC_BUILD)/synth.v $(FABRIC_BUILD)/wsf_tile.lef
$(FABRIC_BUILD)/pdn.key: $(FABRIC_BUILD)/floorplan.odb
$(FABRIC_BUILD)/place.key: $(FABRIC_BUILD)/pdn.odb
$(FABRIC_BUILD)/cts.key: $(FABRIC_BUILD)/placed.odb
$(FABRIC_BUILD)/groute.key: $(FABRIC_BUILD)/cts.odb
$(FABRIC_BUILD)/route.key: $(FABRIC_BUILD)/global_routed.odb
$(FABRIC_BUILD)/eco.key: $(FABRIC_BUILD)/routed.odb
$(FABRIC_BUILD)/final.key: $(FABRIC_BUILD)/eco.odb

fabric-synth: $(FABRIC_BUILD)/synth.v
fabric-floorplan: $(FABRIC_BUILD)/floorplan.odb
fabric-pdn: $(FABRIC_BUILD)/pdn.odb
fabric-place: $(FABRIC_BUILD)/placed.odb
fabric-cts: $(FABRIC_BUILD)/cts.odb
fabric-groute: $(FABRIC_BUILD)/global_routed.odb
fabric-route: $(FABRIC_BUILD)/routed.odb
fabric-eco: $(FABRIC_BUILD)/eco.odb
fabric-final: $(FABRIC_BUILD)/final/6_final.gds
fabric-all: fabric-final

# Synthesis, with the tile as a black box
$(FABRIC_BUILD)/synth.v: $(FABRIC_BUILD)/synth.key
	rm -rf $(FABRIC_BUILD)/orfs
	$(FABRIC_ORFS) $(CURDIR)/$(FABRIC_BUILD)/orfs/results/asap7/wsf_fabric/base/1_2_yosys.v
	cp $(FABRIC_BUILD)/orfs/results/asap7/wsf_fabric/base/1_2_yosys.v $@
	cp $(FABRIC_BUILD)/orfs/reports/asap7/wsf_fabric/base/synth_stat.txt $(FABRIC_BUILD)/synth_stat.txt

$(FABRIC_BUILD)/wsf_tile.lef: $(FABRIC_BUILD)/tile_lef.key
ifneq ($(FABRIC_TILE_LEF),)
	cp $(FABRIC_TILE_LEF) $@
else ifneq ($(FABRIC_TILE_ODB),)
	TILE_ODB=$(FABRIC_TILE_ODB) $(FABRIC_OPENROAD) $(FABRIC_FLOW)/tile_abstract.tcl > $(FABRIC_BUILD)/tile_abstract.log
else
	tclsh $(FABRIC_FLOW)/tile_outline.tcl $@
endif

# The bump map follows the die, so the floorplan rewrites it when the tile
# size changes; the grid and sign-off read the written files.
$(FABRIC_BUILD)/floorplan.odb: $(FABRIC_BUILD)/floorplan.key
	$(call fabric_run,floorplan.tcl,floorplan.log)
	tclsh $(FABRIC_FLOW)/bump_map.tcl $$(cat $(FABRIC_BUILD)/die.txt) $(FABRIC_FLOW)/bumps.tcl $(FABRIC_FLOW)/power_sources.toml

$(FABRIC_BUILD)/pdn.odb: $(FABRIC_BUILD)/pdn.key
	$(call fabric_run,pdn.tcl,pdn.log)

$(FABRIC_BUILD)/placed.odb: $(FABRIC_BUILD)/place.key
	$(call fabric_run,place.tcl,place.log)

$(FABRIC_BUILD)/cts.odb: $(FABRIC_BUILD)/cts.key
	$(call fabric_run,cts.tcl,cts.log)

# Global routing and its repair, judged before detailed routing; the stage fails on any overflow
$(FABRIC_BUILD)/global_routed.odb: $(FABRIC_BUILD)/groute.key
	$(call fabric_run,groute.tcl,groute.log)

$(FABRIC_BUILD)/routed.odb: $(FABRIC_BUILD)/route.key
	$(call fabric_run,route.tcl,route.log)


# Round after routing, on extracted parasitics: Vt swaps, hold buffers and the route of their nets
$(FABRIC_BUILD)/eco.odb: $(FABRIC_BUILD)/eco.key
	$(call fabric_run,extract.tcl,extract.log)
	$(call fabric_run,eco.tcl,eco.log)
	$(call fabric_run,eco_apply.tcl,eco_apply.log)

# The stream holds the tile's own GDS under every tile instance. The stream reader adds the tile
# GDS's copy of each kit cell to the kit's own, so clean_gds.py puts every cell that the tile GDS
# defines back as that file has it. The monitor
# inside the tile comes as an abstract alone, so its cell stays empty, as in
# the tile's own stream.
FABRIC_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FABRIC_BUILD)/final/wsf_tile.lef
FABRIC_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(FABRIC_TILE_GDS)

$(FABRIC_BUILD)/final/6_final.gds: $(FABRIC_BUILD)/final.key
	test -s $(FABRIC_TILE_GDS) || { echo "no tile GDS at $(FABRIC_TILE_GDS)"; exit 1; }
	mkdir -p $(FABRIC_BUILD)/final
	$(call fabric_run,final.tcl,final.log)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(FABRIC_BUILD)/final/klayout.lyt --reference-dir $(FABRIC_BUILD)/final --lef-files $(FABRIC_LEFS)
	GDS_ALLOW_EMPTY=wsf_monitor klayout -zz -rd design_name=wsf_fabric -rd in_def=$(FABRIC_BUILD)/final/6_final.def \
		-rd in_files="$(FABRIC_GDS)" -rd seal_file="" -rd out_file=$(FABRIC_BUILD)/final/6_final.stream.gds \
		-rd tech_file=$(FABRIC_BUILD)/final/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FABRIC_BUILD)/final/stream.log 2>&1 || { tail -20 $(FABRIC_BUILD)/final/stream.log; exit 1; }
	$(PYTHON_EXE) flow/handoff/clean_gds.py $(FABRIC_BUILD)/final/6_final.stream.gds wsf_fabric $(FABRIC_BUILD)/final/6_final.gds $(FABRIC_TILE_GDS)

# Bump map for the grid and for sign-off, from the floorplan's die
fabric-bumps: $(FABRIC_BUILD)/floorplan.odb
	tclsh $(FABRIC_FLOW)/bump_map.tcl $$(cat $(FABRIC_BUILD)/die.txt) $(FABRIC_FLOW)/bumps.tcl $(FABRIC_FLOW)/power_sources.toml

# Layout pictures at placement and after routing
.PHONY: fabric-pictures
fabric-pictures: $(FABRIC_BUILD)/pictures/placed.png $(FABRIC_BUILD)/pictures/routed.png

$(FABRIC_BUILD)/pictures/%.png: $(FABRIC_BUILD)/%.odb $(FABRIC_FLOW)/picture.tcl $(FABRIC_FLOW)/picture.py
	mkdir -p $(@D)
	PICTURE_ODB=$< PICTURE_SHAPES=$(@:.png=.shapes) OMP_NUM_THREADS=$(FABRIC_THREADS) \
		openroad -exit -no_init -threads $(FABRIC_THREADS) $(FABRIC_FLOW)/picture.tcl > $(@:.png=.log) 2>&1
	$(PYTHON_EXE) $(FABRIC_FLOW)/picture.py $(@:.png=.shapes) $@

# Timing of the routed layout after the hold round, one corner a session
.PHONY: fabric-report
fabric-report: $(FABRIC_BUILD)/eco.odb
	for corner in SS FF; do \
		FABRIC_REPORT_ODB=$(FABRIC_BUILD)/eco.odb FABRIC_CORNER=$$corner $(FABRIC_OPENROAD) $(FABRIC_FLOW)/report.tcl > $(FABRIC_BUILD)/report_$$corner.log 2>&1 || exit 1; \
		grep -E "^routed" $(FABRIC_BUILD)/report_$$corner.log; \
	done
