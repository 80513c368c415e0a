# Seacoast-REN flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = rename
export DESIGN_NICKNAME = rename
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/rename.sdc
export SIGNOFF_MODE = func

# Macros
MACROS = fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corner
# LVT comes first because it gives the flops, the tie cells and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Synthesis
# The stock adder map and the ABC pass inside synth give slow logic at this size, so both are off.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Floorplan and placement
# The placer's target density is kept near the mean over the rows' free area, and each cell keeps
# one free site on either side in placement and in every later legalization, because the detailed
# router left tens of thousands of M2 markers where cells stood at 60 to 90% density, in front of
# the macros' pin edges (runs/backend_third_pass.rst).
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Global routing capacity
# Each layer keeps this share of its tracks out of global routing. Run B6's router left most of its
# markers on M2 to M4 (20,709, 8,570 and 6,818 of 42,800 reported) while M6 and M7 carried under a
# fifth of their tracks, so the lower layers are derated more and the upper ones less. Placement
# reads the same figures in its routability mode.
export GRT_LAYER_ADJUSTMENTS = M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.10 M7 0.10
