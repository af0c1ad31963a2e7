# Own sign-off checks, for what the sign-off run does not measure
#
# Databases follow the flow fragments. A check reads the final database and falls back to an earlier
# stage only where it says so, and a missing input fails it.

CHECKS_BUILD := build/checks
CHECKS_DIR := signoff/checks
CHECKS_OPENROAD := env OMP_NUM_THREADS=1 openroad -no_init -no_splash -threads 1 -exit

# Latest database of each level
CHECKS_TILE_FINAL = $(TILE_BUILD)/final/6_final.odb
CHECKS_TILE_PLACED = $(TILE_BUILD)/place/5_place.odb
CHECKS_TILE_LATEST = $(firstword $(wildcard $(CHECKS_TILE_FINAL) $(CHECKS_TILE_PLACED)) $(CHECKS_TILE_FINAL))
CHECKS_FABRIC_FINAL = $(FABRIC_BUILD)/final/6_final.odb
CHECKS_FABRIC_PLACED = $(FABRIC_BUILD)/placed.odb
CHECKS_FABRIC_LATEST = $(firstword $(wildcard $(CHECKS_FABRIC_FINAL) $(CHECKS_FABRIC_PLACED)) $(CHECKS_FABRIC_FINAL))
CHECKS_FABRIC_STITCHED = $(firstword $(wildcard $(CHECKS_FABRIC_FINAL) $(FABRIC_BUILD)/routed.odb $(FABRIC_BUILD)/cts.odb \
  $(CHECKS_FABRIC_PLACED)) $(CHECKS_FABRIC_FINAL))

.PHONY: checks check-scan check-slvt check-channels check-utilization check-spares check-clock-spread check-fourstate
checks: check-scan check-slvt check-channels check-utilization check-spares check-clock-spread check-fourstate


# Scan shift through every chain, tile and fabric
# The fabric simulation holds the tile netlist that the fabric's abstract came from.
# $(1) level, $(2) database, $(3) further trace settings
define checks_scan_trace
	@mkdir -p $(CHECKS_BUILD)/scan/$(1)
	@echo "scan: $(1) from $(2)"
	CHECK_ODB=$(abspath $(2)) CHECK_NETLIST=$(abspath $(CHECKS_BUILD)/scan/$(1)/netlist.v) \
	  CHECK_CHAINS=$(abspath $(CHECKS_BUILD)/scan/$(1)/chains.txt) $(3) \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/scan_chains.tcl > $(CHECKS_BUILD)/scan/$(1)/trace.log 2>&1 \
	  || { tail -5 $(CHECKS_BUILD)/scan/$(1)/trace.log; exit 1; }
endef

check-scan:
	$(call checks_scan_trace,tile,$(CHECKS_TILE_LATEST))
	$(call checks_scan_trace,fabric_tile,$(or $(FABRIC_TILE_ODB),$(CHECKS_TILE_FINAL)))
	$(call checks_scan_trace,fabric,$(CHECKS_FABRIC_STITCHED),CHECK_TILE_CHAINS=$(abspath $(CHECKS_BUILD)/scan/fabric_tile/chains.txt))
	python3 $(CHECKS_DIR)/scan_shift.py --top wsf_tile --chains $(CHECKS_BUILD)/scan/tile/chains.txt \
	  --work $(CHECKS_BUILD)/scan/tile/sim $(CHECKS_BUILD)/scan/tile/netlist.v views/wsf_monitor_model.v
	python3 $(CHECKS_DIR)/scan_shift.py --top wsf_fabric --chains $(CHECKS_BUILD)/scan/fabric/chains.txt \
	  --work $(CHECKS_BUILD)/scan/fabric/sim $(CHECKS_BUILD)/scan/fabric/netlist.v $(CHECKS_BUILD)/scan/fabric_tile/netlist.v \
	  views/wsf_monitor_model.v

# SLVT share, final databases or placed ones until those exist
check-slvt:
	CHECK_TILE_ODB=$(CHECKS_TILE_LATEST) CHECK_FABRIC_ODB=$(CHECKS_FABRIC_LATEST) $(CHECKS_OPENROAD) $(CHECKS_DIR)/slvt.tcl 2>&1 \
	  | grep -E '^(FAIL|PASS|wsf_|all |Error)'; exit $${PIPESTATUS[0]}

check-channels:
	CHECK_ODB=$(CHECKS_FABRIC_LATEST) $(CHECKS_OPENROAD) $(CHECKS_DIR)/channels.tcl 2>&1 \
	  | grep -E '^(FAIL|PASS|u_tile|Error)'; exit $${PIPESTATUS[0]}

# Floorplan utilization is counted on the scan-swapped floorplan, as the tile side was sized
check-utilization:
	TILE_ROOT=$(CURDIR) CHECK_FLOORPLAN_ODB=$(TILE_BUILD)/scan/3_scan.odb CHECK_PLACED_ODB=$(CHECKS_TILE_PLACED) CHECK_FINAL_ODB=$(CHECKS_TILE_FINAL) \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/utilization.tcl 2>&1 | grep -E '^(FAIL|PASS|floorplan|placed|final|Error)'; exit $${PIPESTATUS[0]}

# Spare cells of both levels against the plan, on the latest databases
check-spares:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	for level in tile fabric; do \
	  if [ $$level = tile ]; then odb=$(CHECKS_TILE_LATEST); else odb=$(CHECKS_FABRIC_LATEST); fi; \
	  TILE_ROOT=$(CURDIR) CHECK_LEVEL=$$level CHECK_ODB=$$odb FABRIC_SPARE_CELLS="$(FABRIC_SPARE_CELLS)" \
	    FABRIC_SPARE_VT=$(FABRIC_SPARE_VT) FABRIC_SPARE_PITCH=$(FABRIC_SPARE_PITCH) FABRIC_SPARE_REACH=$(FABRIC_SPARE_REACH) \
	    $(CHECKS_OPENROAD) $(CHECKS_DIR)/spares.tcl > $(CHECKS_BUILD)/spares_$$level.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|PASS|wsf_|Error)' $(CHECKS_BUILD)/spares_$$level.log; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# On the fabric's sign-off run that check-flat-timing reads, one corner a session, so that neither corner's
# arrivals mix into the other's
check-clock-spread:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	for corner in SS FF; do \
	  CHECK_CORNER=$$corner CHECK_ODB=$(LEVELS_FABRIC_RUN)/layout/final.odb CHECK_SPEF=$(LEVELS_FABRIC_RUN)/parasitics/$$corner.spef \
	    CHECK_TILE_LIB=$(FABRIC_TILE_VIEWS)/wsf_tile_$$(echo $$corner | tr A-Z a-z).lib \
	    $(CHECKS_OPENROAD) $(CHECKS_DIR)/clock_spread.tcl > $(CHECKS_BUILD)/clock_spread_$$corner.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|PASS|SS|FF|Error)' $(CHECKS_BUILD)/clock_spread_$$corner.log; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

check-fourstate:
	$(MAKE) --no-print-directory bench-icarus BENCH_BUILD=$(CHECKS_BUILD)/fourstate || { echo "FAIL fourstate: the Icarus four-state runs did not pass"; exit 1; }
	@echo "PASS fourstate"
