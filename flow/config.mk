# Abakan-FME layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = abakan_fme
export DESIGN_NICKNAME = abakan_fme
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/abakan_fme.v
export SDC_FILE = $(PROJECT_DIR)/constraints/abakan_fme_flow.sdc

# Macros and corners
SRAM_BANK = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_SOURCE = RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_VIEWS = $(PLATFORM_DIR)/lib/$(SRAM_BANK)_$(1).lib $(PLATFORM_DIR)/lib/$(SRAM_SOURCE)_$(1).lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_BANK).lef $(PLATFORM_DIR)/lef/$(SRAM_SOURCE).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_BANK).gds $(PLATFORM_DIR)/gds/$(SRAM_SOURCE).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call SRAM_VIEWS,slow_1p08V_125C)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call SRAM_VIEWS,fast_1p32V_m55C)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call SRAM_VIEWS,typ_1p20V_25C)

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5882
export CORE_MARGIN = 20
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 5 5
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keepouts.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_taps.tcl

# Scan
export SCAN_CHAINS = 8
export SCAN_SYNC_FIRST_STAGES = *sync?stage_1*
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/reset_tree.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export NUM_CORES ?= 4
