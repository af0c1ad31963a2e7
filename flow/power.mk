# Power-virus activity and IR maps of both levels, for the hand-off
#
# Both read the whole sign-off runs of the levels (LEVELS_RUNS): the activity their final netlists, the maps
# their IR solutions. Nothing here starts a stage of the tile or fabric flow.

POWER_BUILD := build/power
POWER_ACTIVITY := build/handoff/activity
POWER_IR := build/handoff/ir
POWER_DIR := flow/power
POWER_TIME := /usr/bin/time -f 'elapsed %e s, peak %M kB'
POWER_IR_SCALE := 1.25

# Gate-level run of the power virus: the platform's RVT cell models (the other threshold voltages run
# through them), the monitor's model, and the final netlists of the fabric and its tile
POWER_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_CELLS := $(addprefix $(POWER_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
POWER_TILE_NETLIST = $(LEVELS_TILE_RUN)/layout/final.v
POWER_FABRIC_NETLIST = $(LEVELS_FABRIC_RUN)/layout/final.v
POWER_BENCH := model/wsf_model_pkg.sv tb/wsf_fabric_tb.sv
POWER_SIM_INPUTS = $(POWER_CELLS) views/wsf_monitor_model.v $(POWER_TILE_NETLIST) $(POWER_FABRIC_NETLIST) $(POWER_BENCH) \
  $(POWER_DIR)/netlist.py $(POWER_DIR)/gates.py $(POWER_DIR)/probe.v flow/power.mk

.PHONY: handoff-activity handoff-ir

# The dump covers the bench's measuring window alone and takes about 1 GB
$(POWER_BUILD)/virus.vcd: $(POWER_SIM_INPUTS)
	rm -rf $(POWER_BUILD)/gates $(POWER_BUILD)/virus.vvp
	mkdir -p $(POWER_BUILD)
	python3 $(POWER_DIR)/gates.py --models $(POWER_CELLS) --extra views/wsf_monitor_model.v \
	  --netlists $(POWER_FABRIC_NETLIST) $(POWER_TILE_NETLIST) --out $(POWER_BUILD)/gates
	iverilog -g2012 -s wsf_fabric_tb -s wsf_power_probe -o $(POWER_BUILD)/virus.vvp $(POWER_CELLS) $(POWER_BUILD)/gates/cells.v \
	  views/wsf_monitor_model.v $(POWER_BUILD)/gates/wsf_tile.v $(POWER_BUILD)/gates/wsf_fabric.v $(POWER_BENCH) \
	  $(POWER_DIR)/probe.v > $(POWER_BUILD)/compile.log 2>&1 || { tail -20 $(POWER_BUILD)/compile.log; exit 1; }
	$(POWER_TIME) vvp -n $(POWER_BUILD)/virus.vvp +test=workload +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	  +power_dump=$@ > $(POWER_BUILD)/virus.log 2>&1 || { tail -20 $(POWER_BUILD)/virus.log; exit 1; }
	@grep -q '^BENCH PASS$$' $(POWER_BUILD)/virus.log && ! grep -qE '^(BENCH FAIL|ERROR)' $(POWER_BUILD)/virus.log \
	  || { echo "FAIL activity: the power virus did not pass on the final netlists (see $(POWER_BUILD)/virus.log)"; exit 1; }
	@grep -E '^(FIGURE|POWER window|elapsed)' $(POWER_BUILD)/virus.log

$(POWER_ACTIVITY)/window.txt: $(POWER_BUILD)/virus.vcd $(POWER_TILE_NETLIST) $(POWER_FABRIC_NETLIST) \
  $(POWER_DIR)/saif.py $(POWER_DIR)/netlist.py
	rm -rf $(POWER_ACTIVITY)
	python3 $(POWER_DIR)/saif.py --vcd $< --log $(POWER_BUILD)/virus.log --top $(POWER_FABRIC_NETLIST) \
	  --block $(POWER_TILE_NETLIST) --out $(POWER_ACTIVITY)

# Share of each level's pins that OpenSTA annotates from its SAIF, at TT with the level's func constraints
# $(1) level, $(2) netlists, $(3) scope of the level in the SAIF
define power_annotation
	POWER_LEVEL=$(1) POWER_NETLISTS="$(2)" POWER_SCOPE=$(3) POWER_SAIF=$(POWER_ACTIVITY)/$(1).saif \
	  POWER_SDC=flow/constraints/$(1).func.sdc POWER_LIBS="$(call levels_libs,TC)" POWER_MONITOR_LIB=views/wsf_monitor_tt.lib \
	  sta -no_init -no_splash -threads 1 -exit $(POWER_DIR)/annotation.tcl > $(POWER_BUILD)/annotation_$(1).log 2>&1 \
	  || { tail -5 $(POWER_BUILD)/annotation_$(1).log; exit 1; }
	grep -E '^(saif|unannotated|annotated) ' $(POWER_BUILD)/annotation_$(1).log >> $@.new
endef

$(POWER_ACTIVITY)/annotation.txt: $(POWER_ACTIVITY)/window.txt $(POWER_DIR)/annotation.tcl
	rm -f $@.new
	$(call power_annotation,wsf_tile,$(POWER_TILE_NETLIST),wsf_fabric_tb/dut/u_tile0)
	$(call power_annotation,wsf_fabric,$(POWER_TILE_NETLIST) $(POWER_FABRIC_NETLIST),wsf_fabric_tb/dut)
	mv $@.new $@
	@cat $@

handoff-activity: $(POWER_ACTIVITY)/annotation.txt

# Maps of each level and of their sum at every tile placement
POWER_IR_INPUTS = $(foreach run,$(LEVELS_TILE_RUN) $(LEVELS_FABRIC_RUN),$(run)/report.json $(run)/layout/final.def \
  $(run)/ir/VDD.voltage.csv $(run)/ir/VSS.voltage.csv) $(LEVELS_FABRIC_RUN)/power/instances.tsv

$(POWER_IR)/ir.txt: $(POWER_IR_INPUTS) $(POWER_DIR)/ir_maps.py signoff/checks/ir_levels.py
	rm -rf $(POWER_IR)
	python3 $(POWER_DIR)/ir_maps.py --tile $(LEVELS_TILE_RUN) --fabric $(LEVELS_FABRIC_RUN) --scale $(POWER_IR_SCALE) --out $(POWER_IR)

handoff-ir: $(POWER_IR)/ir.txt
