export PLATFORM = asap7
export DESIGN_NAME = rast
export DESIGN_NICKNAME = rast

# sources
export VERILOG_FILES ?= rtl/rast_pkg.sv $(filter-out rtl/rast_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE ?= flow/rast_flow.sdc

# macros, typical views only
MACRO_NAMES = fakeram_256x64 fakeram7_128x64 fakeram_256x128
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = flow/setup.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# settings by stage
include flow/synth.mk
include flow/floorplan.mk
include flow/place.mk
include flow/cts.mk
include flow/grt.mk
include flow/eco.mk
include flow/final.mk
