# ============================================================================
# config.mk : ORFS design configuration of the stitcher
# ============================================================================

export DESIGN_NAME     = stch
export DESIGN_NICKNAME = stch
export PLATFORM        = ihp-sg13g2

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/stch_func.sdc

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
SRAM     = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Setup and hold are repaired at both sign-off corners
export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
-include $(FLOW_DIR)/synth.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Derived in the floorplan section of the physical design document
export DIE_AREA  = 0 0 3490.56 1757.70
export CORE_AREA = 10.08 11.34 3480.48 1746.36

export MACRO_PLACE_HALO    = 10 10
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/taps.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl

# Estimates before routing, by corner, from the correlation with the
# extraction (flow/layer_rc.tcl)
export LAYER_PARASITICS_FILE ?= $(FLOW_DIR)/layer_rc.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Flip-flops become scan flip-flops before the grid is built, because
# scan_replace crashes on a database that already holds the grid
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_ROUTABILITY_DRIVEN = 1

# Timing-driven placement removes buffers and resizes, which would disturb
# the scan chains stitched right after global placement
export GPL_TIMING_DRIVEN = 0

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

-include $(FLOW_DIR)/back_end.mk
