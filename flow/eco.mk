# Metal-only ECOs on a routed database
#
# An ECO is a patch in eco/NAME.patch, applied to a copy of the sources under build/eco/NAME/src,
# which is synthesised as the level's flow does it. The changed netlist is mapped onto the spare
# cells of the level's routed database, only the changed nets are routed again, and the result has
# its own sign-off configuration, signoff/NAME.toml. NAME begins with the level's name. Each step
# reruns when the content of its inputs changes (a key file holds their hash).

ECO ?= wsf_tile_steal_enable
ECO_BUILD := build/eco/$(ECO)
ECO_DIR := flow/eco
ECO_LEVEL := $(if $(filter wsf_tile_%,$(ECO)),wsf_tile,wsf_fabric)
ECO_THREADS ?= 4
ECO_OPENROAD := env OMP_NUM_THREADS=$(ECO_THREADS) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_TIME := /usr/bin/time -f 'elapsed %e s, peak %M kB'

# The routed database that the ECO starts from: the level's final stage unless another folder with
# 6_final.odb, 6_final.gds and 6_final.spef is named
ECO_BASE_wsf_tile := build/wsf_tile/final
ECO_BASE_wsf_fabric := build/wsf_fabric/final
ECO_BASE ?= $(ECO_BASE_$(ECO_LEVEL))

# Distance in um that the mapper charges a spare for the whole of the tracks around it taken
# (flow/eco/eco_map.py, wiring_charge)
ECO_WIRING_CHARGE ?= 400

ECO_SOURCES := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v model/*.sv views/*.v doc/*.rst)) designs/$(ECO_LEVEL).json
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_LIBERTY := $(sort $(foreach vt,RVT LVT SLVT,$(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  views/wsf_monitor_ss.lib

.PHONY: eco-always eco-source eco-bench eco-synth eco-map eco-route eco-gds eco-check eco-timing eco-signoff eco-stage eco-rehearsal \
  eco-check-fails eco-picture eco-rehearsal-tile eco-rehearsal-fabric
eco-always:

# Hash of the listed files and settings: $(1) step, $(2) files, $(3) settings
define eco_key
$(ECO_BUILD)/$(1).key: $(2) eco-always
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sed 's|$(CURDIR)/||g' | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

# Patched copy of the sources, with the level's design description pointing into it
$(eval $(call eco_key,source,eco/$(ECO).patch $(ECO_SOURCES) $(ECO_DIR)/design.py,))
$(ECO_BUILD)/src/design.json: $(ECO_BUILD)/source.key
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r rtl tb model views doc designs $(ECO_BUILD)/src/
	mkdir -p $(ECO_BUILD)/src/flow
	cp -r flow/constraints $(ECO_BUILD)/src/flow/
	patch -p1 -s -d $(ECO_BUILD)/src < eco/$(ECO).patch
	python3 $(ECO_DIR)/design.py designs/$(ECO_LEVEL).json $(ECO_BUILD)/src > $@
eco-source: $(ECO_BUILD)/src/design.json

# Every testbench run of make bench on the patched sources, the ring checks bound
ECO_BENCH := $(ECO_BUILD)/bench
ECO_BENCH_THREADS ?= 2
$(ECO_BENCH)/Vwsf_fabric_tb: $(ECO_BUILD)/src/design.json
	rm -rf $(ECO_BENCH)
	mkdir -p $(ECO_BENCH)
	cd $(ECO_BUILD)/src && verilator --binary --timing -j $(ECO_BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module wsf_fabric_tb -Mdir $(CURDIR)/$(ECO_BENCH) -o Vwsf_fabric_tb $(BENCH_CELLS) \
	  $(filter-out rtl/wsf_monitor.v,$(patsubst $(ECO_BUILD)/src/%,%,$(wildcard $(ECO_BUILD)/src/rtl/*.v))) \
	  views/wsf_monitor_model.v $(BENCH_SOURCES) $(BENCH_CHECKS) > $(CURDIR)/$(ECO_BENCH)/verilator.log 2>&1 \
	  || { tail -40 $(CURDIR)/$(ECO_BENCH)/verilator.log; exit 1; }

$(ECO_BENCH)/bench.log: $(ECO_BENCH)/Vwsf_fabric_tb
	@failed=0; rm -f $@.new; \
	for test in $(BENCH_TESTS); do \
	  log=$(ECO_BENCH)/$$test.log; \
	  (cd $(ECO_BUILD)/src && timeout 120 $(CURDIR)/$< +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS $$test" | tee -a $@.new; \
	  else \
	    echo "FAIL $$test (see $$log)" | tee -a $@.new; grep -m 5 ERROR $$log; failed=1; \
	  fi; \
	  grep '^FIGURE' $$log | tee -a $@.new || true; \
	done; \
	[ $$failed = 0 ] && mv $@.new $@
eco-bench: $(ECO_BENCH)/bench.log

# Synthesis of the patched sources, the level's own way. The patched RTL is hashed as it stands
# when make starts, and on a first run there is no key to compare.
ECO_RTL := $(wildcard $(ECO_BUILD)/src/rtl/*.v)
ifeq ($(ECO_LEVEL),wsf_tile)
ECO_SYNTH_ORFS := $(abspath $(ECO_BUILD))/orfs
$(eval $(call eco_key,synth,$(ECO_BUILD)/src/design.json $(ECO_RTL) $(TILE_COMMON),$(foreach v,$(TILE_SETTINGS),$(v)=$($(v)))))
$(ECO_BUILD)/synth/1_synth.v: $(ECO_BUILD)/synth.key
	rm -rf $(ECO_SYNTH_ORFS)
	mkdir -p $(@D)
	$(TILE_ORFS_MAKE) NUM_CORES=$(ECO_THREADS) WORK_HOME=$(ECO_SYNTH_ORFS) TILE_RTL_DIR=$(abspath $(ECO_BUILD)/src/rtl) \
	  $(ECO_SYNTH_ORFS)/results/asap7/wsf_tile/base/1_2_yosys.v > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	cp $(ECO_SYNTH_ORFS)/reports/asap7/wsf_tile/base/synth_stat.txt $(@D)/synth_stat.txt
	cp $(ECO_SYNTH_ORFS)/results/asap7/wsf_tile/base/1_2_yosys.v $@
ECO_LOAD := $(TILE_DIR)/load.tcl
ECO_CORNERS := $(TILE_DIR)/corners.tcl
ECO_FUNC_SDC := flow/constraints/wsf_tile.func.sdc
endif
ifeq ($(ECO_LEVEL),wsf_fabric)
ECO_LOAD := $(ECO_DIR)/load_fabric.tcl
ECO_CORNERS := $(ECO_DIR)/load_fabric.tcl
ECO_FUNC_SDC := flow/constraints/wsf_fabric.func.sdc
export ECO_BASE_DIR := $(abspath $(ECO_BUILD)/base)
ECO_LIBERTY += $(ECO_BUILD)/base/tile/wsf_tile_ss.lib
endif
ifeq ($(ECO_LEVEL),wsf_fabric)
# The fabric's configuration takes its RTL and constraints from PROJECT_ROOT, here the copy
ECO_SYNTH_ORFS := $(abspath $(ECO_BUILD))/orfs
$(eval $(call eco_key,synth,$(ECO_BUILD)/src/design.json $(ECO_RTL) $(FABRIC_FLOW)/config.mk,$(FABRIC_DONT_USE)))
$(ECO_BUILD)/synth/1_synth.v: $(ECO_BUILD)/synth.key
	rm -rf $(ECO_SYNTH_ORFS)
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FABRIC_FLOW)/config.mk \
	  PROJECT_ROOT=$(abspath $(ECO_BUILD)/src) WORK_HOME=$(ECO_SYNTH_ORFS) FLOW_VARIANT=base NUM_CORES=$(ECO_THREADS) \
	  DONT_USE_CELLS='$(FABRIC_DONT_USE)' $(ECO_SYNTH_ORFS)/results/asap7/wsf_fabric/base/1_2_yosys.v > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	cp $(ECO_SYNTH_ORFS)/reports/asap7/wsf_fabric/base/synth_stat.txt $(@D)/synth_stat.txt
	cp $(ECO_SYNTH_ORFS)/results/asap7/wsf_fabric/base/1_2_yosys.v $@
endif
eco-synth: $(ECO_BUILD)/synth/1_synth.v

# The base: the routed database, its stream, DEF and parasitics (and for the fabric the tile's
# abstract, views and stream), copied so that a later flow run leaves the ECO's start in place
ifeq ($(ECO_LEVEL),wsf_tile)
ECO_BASE_FILES := $(foreach suffix,odb gds spef def,$(ECO_BASE)/6_final.$(suffix))
else
ECO_TILE ?= build/wsf_tile
ECO_BASE_FILES := $(foreach suffix,odb gds def,$(ECO_BASE)/6_final.$(suffix)) $(ECO_BASE)/wsf_tile.lef \
  $(foreach corner,ss tt ff,$(ECO_TILE)/views/wsf_tile_$(corner).lib) $(ECO_TILE)/final/6_final.gds
endif
$(eval $(call eco_key,base,$(ECO_BASE_FILES),$(ECO_BASE) $(ECO_TILE)))
$(ECO_BUILD)/base/6_final.odb: $(ECO_BUILD)/base.key
	rm -rf $(@D)
	mkdir -p $(@D)/tile
	cp $(filter $(ECO_BASE)/%,$(filter-out %.odb,$(ECO_BASE_FILES))) $(@D)/
	$(if $(filter wsf_fabric,$(ECO_LEVEL)),cp $(filter-out $(ECO_BASE)/%,$(ECO_BASE_FILES)) $(@D)/tile/)
	cp $(ECO_BASE)/6_final.odb $@

# Mapping: the base's netlist, cells and slacks, the changed netlist linked flat, then the mapper
$(eval $(call eco_key,map,$(ECO_BUILD)/base/6_final.odb $(ECO_BUILD)/synth/1_synth.v $(ECO_DIR)/export.tcl \
  $(ECO_DIR)/flatten.tcl $(ECO_DIR)/eco_map.py $(ECO_DIR)/netlist.py $(ECO_DIR)/wiring.py $(ECO_LOAD) $(ECO_CORNERS) $(ECO_FUNC_SDC),$(ECO_LEVEL) $(ECO_WIRING_CHARGE)))
$(ECO_BUILD)/map/changes.tcl: $(ECO_BUILD)/map.key
	rm -rf $(@D)
	mkdir -p $(@D)
	ECO_ROOT=$(CURDIR) TILE_ROOT=$(CURDIR) ECO_CORNERS=$(ECO_CORNERS) TILE_CORNERS=slow ECO_SDC=$(ECO_FUNC_SDC) \
	  ECO_INPUT=$(abspath $(ECO_BUILD)/base/6_final.odb) ECO_SPEF=$(abspath $(ECO_BUILD)/base/6_final.spef) \
	  ECO_OUTPUT=$(abspath $(@D)) FLOW_HOME=$(FLOW_HOME) \
	  $(ECO_OPENROAD) $(ECO_DIR)/export.tcl > $(@D)/export.log 2>&1 || { tail -20 $(@D)/export.log; exit 1; }
	ECO_LOAD=$(ECO_LOAD) TILE_ROOT=$(CURDIR) ECO_INPUT=$(abspath $(ECO_BUILD)/synth/1_synth.v) ECO_TOP=$(ECO_LEVEL) \
	  ECO_OUTPUT=$(abspath $(@D))/changed.v FLOW_HOME=$(FLOW_HOME) \
	  $(ECO_OPENROAD) $(ECO_DIR)/flatten.tcl > $(@D)/flatten.log 2>&1 || { tail -20 $(@D)/flatten.log; exit 1; }
	python3 $(ECO_DIR)/wiring.py $(ECO_BUILD)/base/6_final.def --spares 'spare_*' --output $(@D)/wiring.txt
	python3 $(ECO_DIR)/eco_map.py --base $(@D)/base.v --cells $(@D)/cells.tsv --slacks $(@D)/slacks.tsv \
	  --changed $(@D)/changed.v --liberty $(ECO_LIBERTY) --ignore 'port:scan_out*' --spares 'spare_*' --name $(ECO) --output $(@D) \
	  --wiring $(@D)/wiring.txt --wiring-charge $(ECO_WIRING_CHARGE) \
	  > $(@D)/map.log 2>&1 || { tail -30 $(@D)/map.log; exit 1; }
	@grep '^\[INFO ECO' $(@D)/map.log || true
eco-map: $(ECO_BUILD)/map/changes.tcl

# Route: the connection changes on the base, the changed nets routed in a scratch session in which
# every other net is held as special wiring, and their routes written back into the patched base.
# The DEF and netlist are written from the result, and the stream is merged as the level's own is.
ECO_ROUTE := $(ECO_BUILD)/route
ifeq ($(ECO_LEVEL),wsf_tile)
ECO_SIGNAL_LAYERS := M2-$(TILE_MAX_LAYER)
ECO_CLOCK_LAYERS := M4-$(TILE_MAX_LAYER)
ECO_LEFS := $(TILE_LEFS)
ECO_CELL_GDS := $(TILE_CELL_GDS)
endif
ifeq ($(ECO_LEVEL),wsf_fabric)
ECO_SIGNAL_LAYERS := M2-M7
ECO_CLOCK_LAYERS := M4-M7
ECO_LEFS := $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(ECO_BUILD)/base/wsf_tile.lef)
ECO_CELL_GDS := $(foreach vt,R L SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(ECO_BUILD)/base/tile/6_final.gds)
endif
ECO_ROUTE_ITERATIONS ?= 8
ECO_ROUTE_ROUNDS ?= 10
ECO_ROUTE_ENV := ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROOT=$(CURDIR) TILE_ROOT=$(CURDIR) ECO_LOAD=$(ECO_LOAD) ECO_PLATFORM=$(ECO_PLATFORM) FLOW_HOME=$(FLOW_HOME) \
  ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS)
$(eval $(call eco_key,route,$(ECO_BUILD)/base/6_final.odb $(ECO_BUILD)/map/changes.tcl $(ECO_DIR)/eco_apply.tcl \
  $(ECO_DIR)/eco_route.tcl $(ECO_DIR)/eco_splice.tcl $(ECO_DIR)/eco_check.tcl $(ECO_DIR)/hold.py $(ECO_DIR)/route.py \
  $(ECO_DIR)/names.tcl $(ECO_LOAD),$(ECO_SIGNAL_LAYERS) $(ECO_CLOCK_LAYERS) $(ECO_ROUTE_ITERATIONS)))
$(ECO_ROUTE)/eco.odb: $(ECO_BUILD)/route.key
	mkdir -p $(@D)
	rm -f $(@D)/eco.* $(@D)/patched.* $(@D)/routed_nets.tcl
	$(ECO_ROUTE_ENV) ECO_INPUT=$(abspath $(ECO_BUILD)/base/6_final.odb) ECO_CHANGES=$(abspath $(ECO_BUILD)/map/changes.tcl) \
	  ECO_OUTPUT=$(abspath $(@D))/patched.odb $(ECO_OPENROAD) $(ECO_DIR)/eco_apply.tcl > $(@D)/apply.log 2>&1 \
	  || { tail -30 $(@D)/apply.log; exit 1; }
	@grep '^\[INFO ECO' $(@D)/apply.log || true
	$(ECO_ROUTE_ENV) python3 $(ECO_DIR)/route.py --patched $(@D)/patched.odb --base $(ECO_BUILD)/base/6_final.odb \
	  --changes $(ECO_BUILD)/map/changes.tcl --lef $(firstword $(ECO_LEFS)) --cell-lef $(wordlist 2,$(words $(ECO_LEFS)),$(ECO_LEFS)) \
	  --folder $(@D) --rounds $(ECO_ROUTE_ROUNDS) -- $(ECO_OPENROAD)
	mv $(@D)/eco.new.def $(@D)/eco.def
	mv $(@D)/eco.new.v $(@D)/eco.v
	mv $(@D)/eco.new.odb $@
eco-route: $(ECO_ROUTE)/eco.odb

$(ECO_ROUTE)/eco.gds: $(ECO_ROUTE)/eco.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(ECO_LEFS) --reference-dir $(@D)
	cd $(@D) && GDS_ALLOW_EMPTY=wsf_monitor klayout -zz -rd design_name=$(ECO_LEVEL) -rd in_def=eco.def \
	  -rd in_files="$(ECO_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=eco.new.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	$(if $(filter wsf_fabric,$(ECO_LEVEL)),$(PYTHON_EXE) flow/handoff/clean_gds.py $(@D)/eco.new.gds wsf_fabric $(@D)/eco.clean.gds \
	  $(ECO_BUILD)/base/tile/6_final.gds && mv $(@D)/eco.clean.gds $(@D)/eco.new.gds)
	mv $(@D)/eco.new.gds $@
eco-gds: $(ECO_ROUTE)/eco.gds

# Checks of the stage: every wire of an unchanged net as the base has it, and the base layers of
# the stream untouched
$(ECO_BUILD)/check/wires.log: $(ECO_ROUTE)/eco.odb $(ECO_DIR)/wires.py
	mkdir -p $(@D)
	python3 $(ECO_DIR)/wires.py $(ECO_BUILD)/base/6_final.def $(ECO_ROUTE)/eco.def $(ECO_BUILD)/map/changes.tcl \
	  --taken $(ECO_ROUTE)/routed_nets.tcl > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	@tail -3 $@

$(ECO_BUILD)/check/base_layers.log: $(ECO_ROUTE)/eco.gds $(ECO_DIR)/base_layers.py
	mkdir -p $(@D)
	$(PYTHON_EXE) $(ECO_DIR)/base_layers.py $(ECO_BUILD)/base/6_final.gds $< --top $(ECO_LEVEL) \
	  --layers $(ECO_PLATFORM)/KLayout/asap7.lyp > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@tail -3 $@
eco-check: $(ECO_BUILD)/check/wires.log $(ECO_BUILD)/check/base_layers.log

eco-stage: eco-route eco-gds eco-check eco-timing

# Each of the stage's checks seen to fail: a copy of the ECO with one cell moved by a site and one
# unchanged net's wire taken up must fail both
ECO_MOVE_CELL ?= $(firstword $(shell sed -n '/^set eco_cells/,/^}/{s/^  {\(.*\)}$$/\1/p}' $(ECO_BUILD)/map/changes.tcl 2>/dev/null))
ECO_TAKE_NET ?= clk
$(ECO_BUILD)/check/fails.log: $(ECO_ROUTE)/eco.odb $(ECO_DIR)/plant.tcl $(ECO_DIR)/base_layers.py $(ECO_DIR)/wires.py
	rm -rf $(ECO_BUILD)/planted
	mkdir -p $(ECO_BUILD)/planted $(@D)
	ECO_ROOT=$(CURDIR) TILE_ROOT=$(CURDIR) ECO_LOAD=$(ECO_LOAD) ECO_INPUT=$(abspath $<) ECO_OUTPUT=$(abspath $(ECO_BUILD))/planted/planted.def \
	  ECO_MOVE_CELL='$(ECO_MOVE_CELL)' ECO_TAKE_NET='$(ECO_TAKE_NET)' FLOW_HOME=$(FLOW_HOME) \
	  $(ECO_OPENROAD) $(ECO_DIR)/plant.tcl > $(ECO_BUILD)/planted/plant.log 2>&1 || { tail -20 $(ECO_BUILD)/planted/plant.log; exit 1; }
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/planted/klayout.lyt --lef-files $(ECO_LEFS) --reference-dir $(ECO_BUILD)/planted
	cd $(ECO_BUILD)/planted && GDS_ALLOW_EMPTY=wsf_monitor klayout -zz -rd design_name=$(ECO_LEVEL) -rd in_def=planted.def \
	  -rd in_files="$(ECO_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=planted.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	grep '^\[INFO ECO' $(ECO_BUILD)/planted/plant.log > $@.new
	if $(PYTHON_EXE) $(ECO_DIR)/base_layers.py $(ECO_BUILD)/base/6_final.gds $(ECO_BUILD)/planted/planted.gds --top $(ECO_LEVEL) \
	  --layers $(ECO_PLATFORM)/KLayout/asap7.lyp >> $@.new; then echo "the base-layer check passed a moved cell"; exit 1; fi
	if python3 $(ECO_DIR)/wires.py $(ECO_BUILD)/base/6_final.def $(ECO_BUILD)/planted/planted.def $(ECO_BUILD)/map/changes.tcl \
	  --taken $(ECO_ROUTE)/routed_nets.tcl >> $@.new; \
	  then echo "the wire check passed a net taken up"; exit 1; fi
	mv $@.new $@
	@grep -E 'DIFFER|CHANGED|only in' $@
eco-check-fails: $(ECO_BUILD)/check/fails.log

# Sign-off on the ECO's own configuration and folder, its figures recorded in runs/signoff.csv
ECO_SIGNOFF_wsf_tile := build/signoff/eco_tile
ECO_SIGNOFF_wsf_fabric := build/signoff/eco_fabric
ECO_SIGNOFF ?= $(ECO_SIGNOFF_$(ECO_LEVEL))
eco-signoff: $(ECO_ROUTE)/eco.gds $(ECO_BUILD)/synth/1_synth.v $(ECO_BUILD)/src/design.json
	signoff run signoff/$(ECO).toml -j $(ECO_THREADS) --record --out $(ECO_SIGNOFF) > build/eco/$(ECO).signoff.log 2>&1; status=$$?; \
	  tail -60 build/eco/$(ECO).signoff.log; exit $$status

# The whole rehearsal: the bench on the patched sources, the stage, its checks and their failing
# cases, the picture, then sign-off
eco-rehearsal: eco-bench eco-stage eco-check-fails eco-picture eco-signoff

# The two rehearsals, each on its level's routed database unless ECO_BASE names another
eco-rehearsal-tile:
	$(MAKE) --no-print-directory eco-rehearsal ECO=wsf_tile_steal_enable
eco-rehearsal-fabric:
	$(MAKE) --no-print-directory eco-rehearsal ECO=wsf_fabric_idle_hold

# Timing of the routed ECO on its own extraction, for the record; sign-off judges
$(ECO_BUILD)/check/timing.log: $(ECO_ROUTE)/eco.odb $(ECO_DIR)/timing.tcl
	mkdir -p $(@D)
	ECO_ROOT=$(CURDIR) TILE_ROOT=$(CURDIR) ECO_CORNERS=$(ECO_CORNERS) ECO_SDC=$(ECO_FUNC_SDC) ECO_INPUT=$(abspath $<) \
	  ECO_CHANGES_CELLS=$(abspath $(ECO_BUILD)/map/cells.tcl) ECO_OUTPUT=$(abspath $(@D))/eco.spef FLOW_HOME=$(FLOW_HOME) \
	  $(ECO_OPENROAD) $(ECO_DIR)/timing.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	@grep -E '^\[INFO ECO|^worst slack' $@
eco-timing: $(ECO_BUILD)/check/timing.log

# Layout picture for the record
$(ECO_BUILD)/check/eco.png: $(ECO_ROUTE)/eco.odb $(ECO_DIR)/picture.tcl $(ECO_DIR)/picture.py
	mkdir -p $(@D)
	ECO_ROOT=$(CURDIR) ECO_INPUT=$(abspath $<) ECO_CELLS=$(abspath $(ECO_BUILD)/map/cells.tcl) \
	  ECO_SHAPES=$(abspath $(@D))/picture.shapes $(ECO_OPENROAD) $(ECO_DIR)/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -5 $(@D)/picture.log; exit 1; }
	$(PYTHON_EXE) $(ECO_DIR)/picture.py $(@D)/picture.shapes $(ECO_ROUTE)/eco.def $(ECO_BUILD)/map/changes.tcl \
	  $(ECO_ROUTE)/routed_nets.tcl $@
eco-picture: $(ECO_BUILD)/check/eco.png
