# Jird-MVRE flow settings

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design and platform
export DESIGN_NAME = jird_mvre
export DESIGN_NICKNAME = jird_mvre
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform/asap7

# Sources
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(RTL_DIR)/jird_pkg.sv $(sort $(filter-out $(RTL_DIR)/jird_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export JIRD_SDC = $(SDC_FILE)

# Memories
MACROS = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Synthesis loads all three flavours and maps to LVT and RVT only (see the Makefile). SLVT is open to the repair steps from the floorplan on, and check-vt-share holds it to the specification's 25% of cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Stage settings
include $(FLOW_DIR)floorplan.mk
include $(FLOW_DIR)place.mk
include $(FLOW_DIR)cts.mk
include $(FLOW_DIR)route.mk
