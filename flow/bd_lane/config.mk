# ============================================================================
# config.mk  ORFS configuration of the decode lane
# ============================================================================

LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = bd_lane
SRAM_MACROS        = RM_IHPSG13_1P_256x64_c2_bm_bist

include $(LANE_DIR)/../common/settings.mk

# ============================================================================
# Synthesis
# ============================================================================
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/bd_lane_flow.sdc

# The SDC sets its period through a variable, which the platform's period
# parser does not follow.
export ABC_CLOCK_PERIOD_IN_PS  = 7233.79
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ============================================================================
# Floorplan
# ============================================================================
# Core from the scan-replaced cell area (416,000 um2) at 52% of the placeable
# core, 249 rows tall, the height that the top's die leaves a lane. The
# core origin lies on the row, site and track grids.
export DIE_AREA  = 0 0 979.20 953.82
export CORE_AREA = 4.80 7.56 974.40 948.78

export FLOORPLAN_UTILIZATION = 0.52
export PIN_SIDES             = *:north
export REGION_DENSITY        = 0.62

# SRAM keep-out (x y), deeper on its pin edge
export MACRO_HALO            = 10.08 20.16

export POST_FLOORPLAN_TCL    = $(LANE_DIR)/floorplan.tcl
export TAPCELL_TCL           = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL               = $(LANE_DIR)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/release_regions.tcl

# Timing-driven placement with the unit regions diverged (GPL-0307) at the
# default step of 1.05.
export MAX_PLACE_STEP_COEF   = 1.03

# ============================================================================
# Clock tree
# ============================================================================
# Buffers 200 um apart on the trunk bring the insertion delay from about
# 1.4 ns to 1.2 ns at the slow corner.
export CTS_BUF_DISTANCE = 200

# The survivor SRAM's data pins missed hold by up to 33 ps after extraction
# with the shared 50 ps margin, so the lane repairs with more.
export HOLD_SLACK_MARGIN = 0.12

# ============================================================================
# Routing
# ============================================================================
export ANTENNA_PORT_DIODES = 1
