# wsf_tile flow settings

export DESIGN_NAME = wsf_tile
export DESIGN_NICKNAME = wsf_tile
export PLATFORM = asap7

ifndef TILE_ROOT
TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
TILE_RTL_DIR ?= $(TILE_ROOT)/rtl

# Synthesis (ORFS)
export VERILOG_FILES = $(filter-out %/wsf_monitor.v,$(sort $(wildcard $(TILE_RTL_DIR)/*.v)))
export SDC_FILE = $(TILE_ROOT)/flow/constraints/wsf_tile.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1119.8
export CORNER = WC
export ADDITIONAL_LEFS = $(TILE_ROOT)/views/wsf_monitor.lef
export ADDITIONAL_LIBS = $(TILE_ROOT)/views/wsf_monitor_ss.lib
export SYNTH_BLACKBOXES = wsf_monitor
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ASAP7_USE_VT = LVT RVT

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN. The platform overwrites DONT_USE_CELLS,
# which is why tile.mk passes this list on make's command line.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export TILE_DIE_SIDE = 83.70
export TILE_UTILIZATION = 0.58
export TILE_CORE_MARGIN = 1.08
export TILE_KEEPOUT = 8
export TILE_MIN_LAYER = M1
export TILE_MAX_LAYER = M6
export TILE_SIGNAL_MIN_LAYER = M2

# Scan
export TILE_SCAN_CHAINS = 4

# Spare cells: one cluster of these masters in each square of the grid, LVT
export TILE_SPARE_CELLS = INVx1 INVx1 INVx1 NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 AOI21x1 OAI21x1 XOR2x1 XOR2x1 AO22x1 BUFx2 BUFx4 SDFHx1
export TILE_SPARE_VT = L
export TILE_SPARE_PITCH = 20.4
export TILE_SPARE_REACH = 22

# Placement
export TILE_PLACE_DENSITY = 0.70
export TILE_NUM_THREADS = 8
