# Iksano-ROI flow settings

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_SCRIPTS
export PROJECT_DIR := $(abspath $(FLOW_SCRIPTS)/..)

export DESIGN_NAME = iksano_roi
export PLATFORM = asap7

# Design
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/constraints/iksano_roi_func.sdc

# The platform parses the period out of the SDC, which holds it in a variable.
# The layout is built for the 1.25 GHz grade, and meets 888.88 ps with it.
export ABC_CLOCK_PERIOD_IN_PS = 800

# Leave scan_en and scan_mode free, so that repair also sees the shift paths
export FLOW_TEST_CONTROLS_FREE = 1

# SRAM macros
MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries and corners
# LVT comes first, because the first flavour gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
# The platform defaults to the fast corner, so synthesize at the slow one
export CORNER = WC
# Repair both corners, with the macros' typical views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Clock wires on M5 rather than the platform's average, and M8 and M9 resistance
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/rc.tcl

# Synthesis
# Cell restrictions go on make's command line, since the platform overwrites them

# Keep the units, the multiply-accumulates and the requantizer lanes as
# modules, so that cells carry their unit's name and the arithmetic is mapped
# apart. flow/synth_keep.tcl marks them and keeps the copy registers, and
# every other module is dissolved.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_keep.tcl
# The stock full-adder map and the early ABC pass give slower multipliers
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# Release 1.2's outline, fixed, so that both grades keep its die and pins.
# The hook checks it and reports the utilization, with flops counted as scan
# flops.
export DIE_AREA = 0 0 254.340 127.170
export CORE_AREA = 2.160 1.080 252.180 126.090
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export OUTLINE_UTILIZATION = 54
export OUTLINE_ASPECT = 2
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_HALO = 2
export MACRO_CHANNEL = 20
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SCAN_CHAINS = 16

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing repair and finishing
include $(FLOW_SCRIPTS)/cts.mk
