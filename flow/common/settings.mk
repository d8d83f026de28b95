# ============================================================================
# settings.mk  ORFS settings shared by every level
# ============================================================================
# A design's config.mk sets DESIGN_NAME, SRAM_MACROS and its own hooks, then
# includes this file.

export FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_COMMON)/../..)

export PLATFORM        = ihp-sg13g2
export DESIGN_NICKNAME = $(DESIGN_NAME)

# ============================================================================
# Libraries and macros
# ============================================================================
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      += $(ADDITIONAL_SLOW_LIBS)

# Synthesis maps against the slow corner, the one that sets the clock.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# The flops without a test_cell view have no scan twin for scan_replace.
export DONT_USE_CELLS += sg13g2_dfrbpq_1 sg13g2_dfrbpq_2

# ============================================================================
# Floorplan
# ============================================================================
export MAKE_TRACKS       = $(FLOW_COMMON)/make_tracks.tcl
export FASTROUTE_TCL     = $(FLOW_COMMON)/fastroute.tcl
export GRT_LAYER_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_V       = Metal4
export IO_PLACER_H       = Metal3

# ============================================================================
# Placement
# ============================================================================
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_CHAINS                  ?= 4
export SCAN_SYNC_FIRST              ?= *stage1_q*
export POST_DETAIL_PLACE_TCL         = $(FLOW_COMMON)/global_connect.tcl

# ============================================================================
# Clock tree
# ============================================================================
# The Liberty fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/post_cts.tcl
export TIMING_SDC_FILE        = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.05

# ============================================================================
# Parasitics
# ============================================================================
# Sign-off times the slow corner with maximum and the fast corner with
# minimum RC, as the extracted capacitance times 1.12 and 0.88 (its SPEF
# units). Repair rounds and timing views read the flow's extraction scaled
# alike (corner_spef.tcl).
export SPEF_SCALE_SLOW = 1.12 1.0
export SPEF_SCALE_FAST = 0.88 1.0

# ============================================================================
# Routing and finishing
# ============================================================================
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/pre_global_route.tcl

# Filler without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
