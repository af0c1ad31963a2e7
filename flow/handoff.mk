# Hand-off views of wsf_tile and wsf_fabric into build/handoff, from the signed-off layouts and the
# sign-off's own netlists and parasitics

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LEVELS := wsf_tile wsf_fabric
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_EDGES := 50 100 200 400
HANDOFF_LOADS := 1.44 2.88 5.76 11.52 23.04 46.08 92.16 184.32 368.64
# Largest difference, in ps, between a port's slack through a Liberty view and through its netlist
HANDOFF_TOLERANCE := 3
# The driver that the integration notes assume at every data input
HANDOFF_DRIVER_CELL := BUFx2_ASAP7_75t_R

# Upstream files go by absolute path, so that make takes them as plain files and never starts a flow
# stage from here. make signoff writes every one of them.
HANDOFF_SIGNOFF := $(CURDIR)/build/signoff
HANDOFF_TILE_GDS := $(CURDIR)/build/wsf_tile/final/6_final.gds
HANDOFF_TILE_LEF := $(CURDIR)/build/wsf_tile/views/wsf_tile.lef
HANDOFF_FABRIC_GDS := $(CURDIR)/build/wsf_fabric/final/6_final.gds
HANDOFF_KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Every session runs on one thread
HANDOFF_SCRIPTS := flow/handoff
HANDOFF_ENV := HANDOFF_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) HANDOFF_DRIVER_CELL=$(HANDOFF_DRIVER_CELL) OMP_NUM_THREADS=1
HANDOFF_STA := $(HANDOFF_ENV) sta -no_init -no_splash -threads 1 -exit
HANDOFF_OPENROAD := $(HANDOFF_ENV) openroad -no_init -no_splash -threads 1 -exit
HANDOFF_UPPER_ss := SS
HANDOFF_UPPER_tt := TT
HANDOFF_UPPER_ff := FF

# Liberty files that a level's netlist needs besides the kit's, CORNER standing for ss, tt or ff:
# plain views, and hardened blocks by the name before _early.lib and _late.lib
HANDOFF_LIBS_wsf_tile := views/wsf_monitor_CORNER.lib
HANDOFF_BLOCKS_wsf_tile :=
HANDOFF_LIBS_wsf_fabric :=
HANDOFF_BLOCKS_wsf_fabric := $(HANDOFF)/wsf_tile/wsf_tile_CORNER
# $(1) level, $(2) corner: the files, and the environment that cells.tcl reads them from
handoff_libs = $(subst CORNER,$(2),$(HANDOFF_LIBS_$(1)) $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(block)_early.lib $(block)_late.lib))
handoff_lib_env = HANDOFF_LIBS="$(abspath $(HANDOFF_LIBS_$(1)))" HANDOFF_BLOCKS="$(abspath $(HANDOFF_BLOCKS_$(1)))"

.PHONY: handoff handoff-views

# Netlists
# The netlist without physical cells must be the very one that the sign-off timed with the
# parasitics handed off beside it.
# $(1) level
define handoff_level
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v &: $(HANDOFF_SIGNOFF)/$(1)/layout/final.odb \
  $(HANDOFF_SIGNOFF)/$(1)/layout/final.v $(HANDOFF_SCRIPTS)/netlists.tcl
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	HANDOFF_ODB=$(HANDOFF_SIGNOFF)/$(1)/layout/final.odb HANDOFF_OUTPUT=$(HANDOFF)/$(1)/$(1) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/netlists.tcl > $(HANDOFF_WORK)/$(1)/netlists.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/netlists.log; exit 1; }
	cmp $(HANDOFF)/$(1)/$(1).v $(HANDOFF_SIGNOFF)/$(1)/layout/final.v

$(HANDOFF_WORK)/$(1)/$(1)_view.v: $(HANDOFF)/$(1)/$(1).v $(HANDOFF_SCRIPTS)/model_top.py
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/model_top.py $$< $(1) $$@

# Liberty views against the netlist, with an edge and with the assumed driver at every input
$(HANDOFF)/checks/$(1)_views.txt: $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,netlist view,$(foreach input,edge driven,\
  $(HANDOFF_WORK)/$(1)/$(corner).$(side).$(input).slacks))) $(HANDOFF_SCRIPTS)/compare_views.py
	@mkdir -p $$(@D)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/compare_views.py $(HANDOFF_TOLERANCE) $(foreach corner,$(HANDOFF_CORNERS),\
	  "$(1), $(HANDOFF_UPPER_$(corner)), 80 ps edge at every input" \
	  $(HANDOFF_WORK)/$(1)/$(corner).netlist.edge.slacks $(HANDOFF_WORK)/$(1)/$(corner).view.edge.slacks \
	  "$(1), $(HANDOFF_UPPER_$(corner)), $(HANDOFF_DRIVER_CELL) at every input" \
	  $(HANDOFF_WORK)/$(1)/$(corner).netlist.driven.slacks $(HANDOFF_WORK)/$(1)/$(corner).view.driven.slacks) \
	  > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	@cat $$@

# The check must fail on a view that carries one clock-to-output arc, the latest, for setup and
# hold alike, as release 1.0's views did: the late view read alone is such a view.
$(HANDOFF)/checks/$(1)_views_single_arc.txt: $(HANDOFF_WORK)/$(1)/ss.netlist.edge.slacks $(HANDOFF_WORK)/$(1)/$(1)_view.v \
  $(HANDOFF)/$(1)/$(1)_ss_late.lib $(addprefix $(HANDOFF_SCRIPTS)/,port_slacks.tcl compare.sdc cells.tcl compare_views.py)
	@mkdir -p $$(@D)
	HANDOFF_CORNER=SS HANDOFF_LIBS=$(abspath $(HANDOFF)/$(1)/$(1)_ss_late.lib) \
	  HANDOFF_NETLIST=$(HANDOFF_WORK)/$(1)/$(1)_view.v HANDOFF_TOP=$(1)_view HANDOFF_OUTPUT=$(HANDOFF_WORK)/$(1)/ss.single.edge.slacks \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/port_slacks.tcl > $(HANDOFF_WORK)/$(1)/ss.single.edge.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/ss.single.edge.log; exit 1; }
	if $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/compare_views.py $(HANDOFF_TOLERANCE) "$(1), SS, 80 ps edge, late view alone" \
	  $(HANDOFF_WORK)/$(1)/ss.netlist.edge.slacks $(HANDOFF_WORK)/$(1)/ss.single.edge.slacks > $$@.new; then \
	  cat $$@.new; echo "FAIL the view check passed a view with one clock-to-output arc"; exit 1; fi
	mv $$@.new $$@
	@grep -E '^(FAIL|  hold at outputs)' $$@
endef

# Parasitics, Liberty views and port slacks at one corner
# The view is written by write_timing_model, its setup made a table over the input edge by the
# tile flow's view_edges.py, then split by view_tables.py into a late and an early view: hold as a
# table over the edge, clock-to-output arcs measured at the latest or earliest arrival, and input
# capacitances at the assumed driver's effective load.
# $(1) level, $(2) corner
define handoff_corner
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(HANDOFF_UPPER_$(2)).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_$(2)_late.lib $(HANDOFF)/$(1)/$(1)_$(2)_early.lib &: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2).spef \
  $(call handoff_libs,$(1),$(2)) $(HANDOFF_WORK)/$(1)/$(2).netlist.driven.slacks $(HANDOFF_WORK)/$(1)/$(1)_view.v \
  $(addprefix $(HANDOFF_SCRIPTS)/,views.tcl views.sdc cells.tcl view_tables.py input_loads.tcl compare.sdc view_inputs.py) \
  flow/tile/view_edges.py
	@mkdir -p $(HANDOFF_WORK)/$(1)
	HANDOFF_CORNER=$(HANDOFF_UPPER_$(2)) $(call handoff_lib_env,$(1)) \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_TOP=$(1) HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
	  HANDOFF_EDGES="$(HANDOFF_EDGES)" HANDOFF_LOADS="$(HANDOFF_LOADS)" HANDOFF_OUTPUT=$(HANDOFF_WORK)/$(1)/$(1)_$(2).lib \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/views.tcl > $(HANDOFF_WORK)/$(1)/views_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/views_$(2).log; exit 1; }
	cd $(HANDOFF_WORK)/$(1) && $(PYTHON_EXE) $(CURDIR)/flow/tile/view_edges.py $(1)_$(2).lib \
	  $(foreach edge,$(HANDOFF_EDGES),$(edge)=$(1)_$(2).lib.edge$(edge))
	cd $(HANDOFF_WORK)/$(1) && $(PYTHON_EXE) $(CURDIR)/$(HANDOFF_SCRIPTS)/view_tables.py $(1)_$(2).lib $(1)_$(2).lib.loads \
	  $(1)_$(2)_early.lib $(foreach edge,$(HANDOFF_EDGES),$(edge)=$(1)_$(2).lib.edge$(edge))
	cp $(HANDOFF_WORK)/$(1)/$(1)_$(2).lib $(HANDOFF_WORK)/$(1)/$(1)_$(2)_late.lib
	HANDOFF_CORNER=$(HANDOFF_UPPER_$(2)) HANDOFF_BLOCKS=$(abspath $(HANDOFF_WORK)/$(1)/$(1)_CORNER) \
	  HANDOFF_NETLIST=$(HANDOFF_WORK)/$(1)/$(1)_view.v HANDOFF_TOP=$(1)_view \
	  HANDOFF_TARGETS=$(HANDOFF_WORK)/$(1)/$(2).netlist.driven.slacks HANDOFF_OUTPUT=$(HANDOFF_WORK)/$(1)/$(1)_$(2).lib.inputs \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/input_loads.tcl > $(HANDOFF_WORK)/$(1)/input_loads_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/input_loads_$(2).log; exit 1; }
	cd $(HANDOFF_WORK)/$(1) && $(PYTHON_EXE) $(CURDIR)/$(HANDOFF_SCRIPTS)/view_inputs.py $(1)_$(2)_late.lib $(1)_$(2)_early.lib \
	  $(1)_$(2).lib.totals $(1)_$(2).lib.inputs
	cp $(HANDOFF_WORK)/$(1)/$(1)_$(2)_late.lib $(HANDOFF)/$(1)/$(1)_$(2)_late.lib
	cp $(HANDOFF_WORK)/$(1)/$(1)_$(2)_early.lib $(HANDOFF)/$(1)/$(1)_$(2)_early.lib

# Port slacks with an edge at each data input (judged) and with the sign-off's driver (printed)
$(HANDOFF_WORK)/$(1)/$(2).netlist.%.slacks: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2).spef \
  $(call handoff_libs,$(1),$(2)) $(addprefix $(HANDOFF_SCRIPTS)/,port_slacks.tcl compare.sdc cells.tcl)
	HANDOFF_CORNER=$(HANDOFF_UPPER_$(2)) $(call handoff_lib_env,$(1)) \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_TOP=$(1) HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef HANDOFF_OUTPUT=$$@ \
	  $$(if $$(filter driven,$$*),HANDOFF_DRIVER=1) \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/port_slacks.tcl > $$(@:.slacks=.log) 2>&1 || { tail -20 $$(@:.slacks=.log); exit 1; }

$(HANDOFF_WORK)/$(1)/$(2).view.%.slacks: $(HANDOFF_WORK)/$(1)/$(1)_view.v $(HANDOFF)/$(1)/$(1)_$(2)_late.lib \
  $(HANDOFF)/$(1)/$(1)_$(2)_early.lib $(addprefix $(HANDOFF_SCRIPTS)/,port_slacks.tcl compare.sdc cells.tcl)
	HANDOFF_CORNER=$(HANDOFF_UPPER_$(2)) HANDOFF_BLOCKS=$(abspath $(HANDOFF)/$(1)/$(1)_CORNER) \
	  HANDOFF_NETLIST=$(HANDOFF_WORK)/$(1)/$(1)_view.v HANDOFF_TOP=$(1)_view HANDOFF_OUTPUT=$$@ \
	  $$(if $$(filter driven,$$*),HANDOFF_DRIVER=1) \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/port_slacks.tcl > $$(@:.slacks=.log) 2>&1 || { tail -20 $$(@:.slacks=.log); exit 1; }
endef

# SDC of one mode, read back: the SDC written from it must be the same, with the same worst slacks
# $(1) level, $(2) mode
define handoff_mode
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF)/$(1)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef \
  $(call handoff_libs,$(1),$(corner))) flow/constraints/$(1).$(2).sdc $(addprefix $(HANDOFF_SCRIPTS)/,sdc.tcl cells.tcl)
	@mkdir -p $(HANDOFF_WORK)/$(1)
	for pass in written again; do \
	  source=$$$$([ $$$$pass = written ] && echo flow/constraints/$(1).$(2).sdc || echo $(HANDOFF_WORK)/$(1)/$(2).written.sdc); \
	  $(call handoff_lib_env,$(1)) \
	    HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_TOP=$(1) HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_%s.spef \
	    HANDOFF_SDC=$$$$source HANDOFF_OUTPUT=$(HANDOFF_WORK)/$(1)/$(2).$$$$pass.sdc \
	    $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2)_$$$$pass.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$$$$pass.log; exit 1; }; \
	done
	cmp $(HANDOFF_WORK)/$(1)/$(2).written.sdc $(HANDOFF_WORK)/$(1)/$(2).again.sdc
	cmp $(HANDOFF_WORK)/$(1)/$(2).written.sdc.worst $(HANDOFF_WORK)/$(1)/$(2).again.sdc.worst
	cp $(HANDOFF_WORK)/$(1)/$(2).written.sdc $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

# GDS
# The fabric's stream holds the kit cells that the tile uses twice over (clean_gds.py).
$(HANDOFF)/wsf_tile/wsf_tile.gds: $(HANDOFF_TILE_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/wsf_fabric/wsf_fabric.gds: $(HANDOFF_FABRIC_GDS) $(HANDOFF_TILE_GDS) $(HANDOFF_SCRIPTS)/clean_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/clean_gds.py $(HANDOFF_FABRIC_GDS) wsf_fabric $@ $(HANDOFF_TILE_GDS)

$(HANDOFF)/checks/gds.txt: $(HANDOFF)/wsf_tile/wsf_tile.gds $(HANDOFF)/wsf_fabric/wsf_fabric.gds $(HANDOFF_TILE_GDS) \
  views/wsf_monitor.lef $(HANDOFF_SCRIPTS)/check_gds.py
	@mkdir -p $(@D)
	{ $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_gds.py $(HANDOFF)/wsf_tile/wsf_tile.gds wsf_tile --blackbox views/wsf_monitor.lef \
	    $(addprefix --cells ,$(HANDOFF_KIT_GDS)) \
	  && $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_gds.py $(HANDOFF)/wsf_fabric/wsf_fabric.gds wsf_fabric --blackbox views/wsf_monitor.lef \
	    $(addprefix --cells ,$(HANDOFF_KIT_GDS)) --block wsf_tile=8=$(HANDOFF_TILE_GDS) --keepout wsf_monitor; } \
	  > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# Abstracts
$(HANDOFF)/wsf_tile/wsf_tile.lef: $(HANDOFF_TILE_LEF) $(HANDOFF_SIGNOFF)/wsf_tile/layout/final.def views/wsf_monitor.lef \
  $(HANDOFF_SCRIPTS)/abstract_keepout.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/abstract_keepout.py $(HANDOFF_TILE_LEF) $(HANDOFF_SIGNOFF)/wsf_tile/layout/final.def \
	  views/wsf_monitor.lef $@

$(HANDOFF)/wsf_fabric/wsf_fabric.lef: $(HANDOFF_SIGNOFF)/wsf_fabric/layout/final.odb flow/fabric/bumps.tcl \
  $(addprefix $(HANDOFF_SCRIPTS)/,fabric_abstract.tcl fabric_abstract.py)
	@mkdir -p $(@D) $(HANDOFF_WORK)/wsf_fabric
	HANDOFF_ODB=$< HANDOFF_BUMPS=flow/fabric/bumps.tcl HANDOFF_OUTPUT=$(HANDOFF_WORK)/wsf_fabric/abstract \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/fabric_abstract.tcl > $(HANDOFF_WORK)/wsf_fabric/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/wsf_fabric/abstract.log; exit 1; }
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/fabric_abstract.py $(HANDOFF_WORK)/wsf_fabric/abstract.lef \
	  $(HANDOFF_WORK)/wsf_fabric/abstract.bumps $@

# Both abstracts must read into OpenROAD beside the kit's technology LEF
$(HANDOFF)/checks/abstracts.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).lef $(HANDOFF)/$(level)/$(level).v) \
  $(addprefix $(HANDOFF_SCRIPTS)/,check_abstract.py read_abstracts.tcl)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_LEFS="$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).lef)" \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/read_abstracts.tcl > $(HANDOFF_WORK)/read_abstracts.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/read_abstracts.log; exit 1; }
	{ $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_abstract.py $(HANDOFF)/wsf_tile/wsf_tile.lef $(HANDOFF)/wsf_tile/wsf_tile.v wsf_tile \
	    --obstructed M1,M2,M3,M4,M5,M6 --whole M1,M2 --supply M6 \
	  && $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_abstract.py $(HANDOFF)/wsf_fabric/wsf_fabric.lef $(HANDOFF)/wsf_fabric/wsf_fabric.v \
	    wsf_fabric --obstructed M1,M2,M3,M4,M5,M6,M7 --whole M1,M2,M3,M4,M5,M6,M7 --supply M8,M9,Pad --bumps 32; } > $@.new || { cat $@.new; exit 1; }
	grep '^read_abstracts' $(HANDOFF_WORK)/read_abstracts.log >> $@.new
	mv $@.new $@
	@cat $@

# Everything
handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef \
  $(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level)_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner)_late.lib $(HANDOFF)/$(level)/$(level)_$(corner)_early.lib \
    $(HANDOFF)/$(level)/$(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc) $(HANDOFF)/checks/$(level)_views.txt \
  $(HANDOFF)/checks/$(level)_views_single_arc.txt) \
  $(HANDOFF)/checks/gds.txt $(HANDOFF)/checks/abstracts.txt

# The activity and IR maps come from flow/power.mk. The manifest lists every file but itself, and
# it checks that the sign-off's inputs are still those that it judged.
handoff: handoff-views handoff-activity handoff-ir
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/manifest.py $(HANDOFF) \
	  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF)/$(level)/report.json) > $(HANDOFF)/MANIFEST.new
	mv $(HANDOFF)/MANIFEST.new $(HANDOFF)/MANIFEST
	@sed '/^# size/q' $(HANDOFF)/MANIFEST
	@echo "$$(grep -vc '^#' $(HANDOFF)/MANIFEST) files in $(HANDOFF)"
