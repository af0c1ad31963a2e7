# Checks across the two levels, on the outputs of each level's whole sign-off run
#
# LEVELS_RUNS names the folder that holds the runs wsf_tile/ and wsf_fabric/ (as signoff writes them), so the
# checks can be pointed at other runs.

LEVELS_RUNS ?= build/signoff
LEVELS_BUILD ?= build/levels
LEVELS_IR_BUILD ?= build/ir
LEVELS_TILE_RUN = $(LEVELS_RUNS)/wsf_tile
LEVELS_FABRIC_RUN = $(LEVELS_RUNS)/wsf_fabric
LEVELS_THREADS := 2
FLOW_HOME ?= /opt/orfs/flow
LEVELS_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: check-flat-timing check-ir-levels

# Liberty of one corner, every Vt the levels may use, from the platform's own lists
# $(1) WC or BC
levels_libs = $(shell env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -s --no-print-directory -f $(LEVELS_PLATFORM)/config.mk PLATFORM_DIR=$(LEVELS_PLATFORM) \
  ASAP7_USE_VT="RVT LVT SLVT" --eval 'levels-libs: ; @echo $$($(1)_NLDM_LIB_FILES)' levels-libs)
LEVELS_LIBS_WC = $(call levels_libs,WC)
LEVELS_LIBS_BC = $(call levels_libs,BC)

# Flat timing, one sta session for each mode and corner: setup at SS, hold at FF, both reported at each
LEVELS_FLAT_SESSIONS ?= func/SS/WC/ss func/FF/BC/ff shift/SS/WC/ss shift/FF/BC/ff

# Constraints of each mode (LEVELS_SHIFT_SDC may name a planted case, such as tests/cases/shift_se_held.sdc)
LEVELS_FUNC_SDC ?= flow/constraints/wsf_fabric.func.sdc
LEVELS_SHIFT_SDC ?= flow/constraints/wsf_fabric.shift.sdc

LEVELS_FLAT_INPUTS = $(LEVELS_BUILD)/flat/inputs

check-flat-timing:
	@mkdir -p $(LEVELS_BUILD)/flat
	python3 signoff/checks/flat_timing.py --name wsf_tile --netlist $(LEVELS_TILE_RUN)/layout/final.v \
	  --spef SS=$(LEVELS_TILE_RUN)/parasitics/SS.spef FF=$(LEVELS_TILE_RUN)/parasitics/FF.spef --out $(LEVELS_FLAT_INPUTS)
	python3 signoff/checks/flat_timing.py --name wsf_fabric --netlist $(LEVELS_FABRIC_RUN)/layout/final.v \
	  --spef SS=$(LEVELS_FABRIC_RUN)/parasitics/SS.spef FF=$(LEVELS_FABRIC_RUN)/parasitics/FF.spef --out $(LEVELS_FLAT_INPUTS)
	@failed=0; \
	for session in $(LEVELS_FLAT_SESSIONS); do \
	  set -- $$(echo $$session | tr / ' '); mode=$$1; corner=$$2; libs=$$3; view=$$4; \
	  log=$(LEVELS_BUILD)/flat/$$mode.$$corner.log; \
	  start=$$(date +%s); \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(LEVELS_BUILD)/flat/$$mode.$$corner \
	    FLAT_LIBS="$$( [ $$libs = WC ] && echo '$(LEVELS_LIBS_WC)' || echo '$(LEVELS_LIBS_BC)' )" \
	    FLAT_MONITOR_LIB=views/wsf_monitor_$$view.lib \
	    FLAT_TILE_NETLIST=$(LEVELS_FLAT_INPUTS)/wsf_tile.v FLAT_TILE_SPEF=$(LEVELS_FLAT_INPUTS)/wsf_tile.$$corner.spef \
	    FLAT_FABRIC_NETLIST=$(LEVELS_FLAT_INPUTS)/wsf_fabric.v FLAT_FABRIC_SPEF=$(LEVELS_FLAT_INPUTS)/wsf_fabric.$$corner.spef \
	    FLAT_SDC=$$( [ $$mode = func ] && echo $(LEVELS_FUNC_SDC) || echo $(LEVELS_SHIFT_SDC) ) \
	    sta -no_init -no_splash -threads $(LEVELS_THREADS) -exit signoff/checks/flat_timing.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|PASS|func|shift|parasitics|  |Error)' $$log; \
	  echo "$$mode $$corner: session took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS flat-timing $$mode $$corner" $$log; then \
	    grep -q '^FAIL' $$log || echo "FAIL flat-timing $$mode $$corner: the session ended without a verdict; see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Static drop of both levels added at each tile placement, at 1.25 times the workload's power
check-ir-levels:
	@mkdir -p $(LEVELS_IR_BUILD)
	python3 signoff/checks/ir_levels.py --tile $(LEVELS_TILE_RUN) --fabric $(LEVELS_FABRIC_RUN) \
	  --pictures $(LEVELS_IR_BUILD) --scale 1.25 --limit-pct 3.0
