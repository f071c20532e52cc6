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
# The flow reads run-time copies of the SRAM views, with a read-data load limit that cells can meet
SRAM_LIB_DIR = $(WORK_HOME)/lib
SRAM_VIEWS = $(SRAM_LIB_DIR)/$(SRAM_BANK)_$(1).lib $(SRAM_LIB_DIR)/$(SRAM_SOURCE)_$(1).lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_BANK).lef $(PLATFORM_DIR)/lef/$(SRAM_SOURCE).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_BANK).gds $(PLATFORM_DIR)/gds/$(SRAM_SOURCE).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call SRAM_VIEWS,slow_1p08V_125C)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call SRAM_VIEWS,fast_1p32V_m55C)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call SRAM_VIEWS,typ_1p20V_25C)

# Floorplan
# The outline was fixed at RTL freeze: a core of 2,400.48 by 1,406.16 um (1.707:1), which the
# frozen netlist fills to 52 %, inside a 20 um margin. It is given directly, so that no later
# synthesis can move it.
export DIE_AREA = 0 0 2440.77 1452.135
export CORE_AREA = 20.16 22.68 2420.64 1428.84
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
# Each channel holds one bank's pin edge; its rows stay open for CHANNEL_OPEN um next to the pins
export BANK_CHANNEL = 60
export CHANNEL_OPEN = 20
export STACK_CORRIDOR = 70
export MACRO_PLACE_HALO = 5 5
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keepouts.tcl
# The south band keeps its lowest PORT_ROWS um for the boundary registers. West of the centre gap
# the rest, up to the current-MB row, is held to SOUTH_BAND_DENSITY percent, the density of the
# band's own logic there on release 2.0's placement (60,000 um2 in 0.21 mm2 of rows).
export PORT_ROWS = 100
export SOUTH_BAND_DENSITY = 30
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Hot spots of each round (make hotspot-list-N), cleared by added straps: every committed list
export PDN_HOTSPOTS ?= $(shell ls $(FLOW_DIR)/hotspots_round*.tsv 2>/dev/null | sort -V)
export POST_PDN_TCL = $(FLOW_DIR)/supply_taps.tcl

# Scan
export SCAN_CHAINS = 8
export SCAN_SYNC_FIRST_STAGES = *sync?stage_1*
export SCAN_OTHER_CLOCK_DRIVERS = *u_apb_clock_mux*
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_hooks.tcl

# Spare cells
# Clusters on a grid of 300 by 200 um over the standard-cell area, and more at the medians of
# the control units' registers, where a functional change is most likely to land. The APB
# unit's clusters take the APB clock and reset.
export SPARE_PITCH_X = 300
export SPARE_PITCH_Y = 200
export SPARE_UNITS = u_registers 2 u_sequencer 2 u_candidate 3 u_result 2 u_apb 2
export SPARE_ROW_MACRO = $(SRAM_SOURCE)
export SPARE_REFERENCE_FLOP = u_registers.running$$_DFF_PP0_
export SPARE_DOMAIN_FLOPS = u_apb u_apb.ready_reg$$_DFFE_PP0P_

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/reset_tree.tcl
# Hold into the SRAM inputs needs a margin, and the extracted loads of long nets come out
# up to half again over the global-route estimate.
export HOLD_SLACK_MARGIN = 0.15
export CAP_MARGIN = 40

# Clock tree
# The trunk and tree are built by clock_tree.tcl, and timing is repaired in cts_repair.tcl
# once the constraints have been read again with the tree in place.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_8 sg13g2_buf_16
export CLOCK_TRUNK_SPACING = 600
export CLOCK_SRAM_DELAY_CELLS = sg13g2_buf_1 sg13g2_buf_1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)

# Global routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# Detailed routing and fill
# Fill every gap of four sites or more with decap cells, and the rest with filler cells of one
# and two sites. The decap cells pass the kit's DRC here, rule M1.b included (run R19). The
# fillers of four and eight sites are left out: the filler placement takes the widest cell first,
# and the eight-site filler beat the seven-site sg13g2_decap_8 in 61,368 gaps of release 1.5,
# with less Activ than a decap cell and a one-site filler together.
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

export NUM_CORES ?= 8
