# ============================================================================
# config.mk  ORFS configuration of the top level
# ============================================================================

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = bd_top
export BANK_SRAM   = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_MACROS        = $(BANK_SRAM)

# The abstract and timing views written by the lane's own run.
LANE_VIEWS ?= $(abspath $(TOP_DIR)/../../build/flow/bd_lane/results/ihp-sg13g2/bd_lane/base)
LANE_READY  = $(wildcard $(LANE_VIEWS)/bd_lane.lef)

# Without the lane views, synthesis still runs with bd_lane as a black box
# from its RTL, which needs the survivor SRAM's Liberty to elaborate. Every
# stage after synthesis stops at the link until the views exist.
ifeq ($(LANE_READY),)
SRAM_MACROS += RM_IHPSG13_1P_256x64_c2_bm_bist
endif

include $(TOP_DIR)/../common/settings.mk

export NUM_CORES = 4

# The stock metric reports trace clock paths through the root muxes and
# take minutes a stage at this size.
export SKIP_REPORT_METRICS = 1

# ============================================================================
# Synthesis
# ============================================================================
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                        $(if $(LANE_READY),,$(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv)))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/bd_top_flow.sdc

export ABC_CLOCK_PERIOD_IN_PS = 7233.79
export SYNTH_BLACKBOXES       = bd_lane
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/canonicalize.tcl

# ============================================================================
# Lane views
# ============================================================================
ifneq ($(LANE_READY),)
export ADDITIONAL_LEFS      += $(LANE_VIEWS)/bd_lane.lef
export ADDITIONAL_GDS       += $(LANE_VIEWS)/6_final.gds
export ADDITIONAL_SLOW_LIBS += $(LANE_VIEWS)/bd_lane_slow.lib
export ADDITIONAL_FAST_LIBS += $(LANE_VIEWS)/bd_lane_fast.lib
endif

# ============================================================================
# Floorplan
# ============================================================================
# The die is the die-area goal's outline at 1.6:1, with the bank column in
# the west, the spine and the lane quad in the east. Both origins stay on
# the 0.48 um site and 0.42 um track grid, and the core edges on the 3.78 um
# row grid (551 rows).
export DIE_AREA  = 0 0 3368.64 2105.46
export CORE_AREA = 10.08 11.34 3358.56 2094.12

# Bank column, flush with the west core edge, bank 0 at the bottom
export BANK_ENTRY_STRIP = 40.32
export BANK_CHANNEL    ?= 110.04
export BANK_BACK_GAP    = 4.20
export BANK_TIE_GAP     = 1.26

# Lane quad, flush with the east core edge, with feed strips of at least
# LANE_FEED_STRIP above and below
export LANE_GAP        = 20.16
export LANE_FEED_STRIP = 75.60

# Rows only where the top's cells belong: a band of FEED_STRIP_ROWS rows
# along each feed strip's lane edge for the lane port registers, and the
# spine over SPINE_ROW_WIDTH of its width. The rest of the strips and a band
# of the spine beside the bank column carry wires alone, which gave the bank
# channels' exits 30% fewer global-route overflows than a band beside the
# lanes (runs top_recovery2 and top_recovery3).
export FEED_STRIP_ROWS    ?= 4
export SPINE_ROW_WIDTH    ?= 534.24
export SPINE_ROUTING_SIDE ?= west

# Rows stop this far from every macro and lane edge.
export ROW_HALO = 5.04

export POST_FLOORPLAN_TCL  = $(TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(TOP_DIR)/rows.tcl
export PDN_TCL             = $(TOP_DIR)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================
# The specification's target on the placeable core, and the pin edges
export FLOORPLAN_UTILIZATION = 0.50
export PIN_SIDES = clk_vit:west tclk:west div_sync:west rst_n:west s_llr_*:west \
                   m_dci_*:north pclk:north presetn:north apb_*:north \
                   test_mode:south scan_en:south scan_in*:south scan_out*:south

# Keep-out as the floorplan checks see it: tie rows sit closer to the bank
# pin edges than ROW_HALO.
export MACRO_HALO = $(ROW_HALO) $(BANK_TIE_GAP)

# The rows hold the design's cells at 50%, and placement repair, the tree
# and hold repair add to them, so the placer's target sits above that. The
# placer's routability mode inflates cells against an estimate that reads
# most tiles as full, and only lengthens wires.
export PLACE_DENSITY          = 0.60

# The reset inputs assert asynchronously and are bounded by set_max_delay
# alone, so the placement check accepts them without an input delay.
export UNTIMED_INPUTS = rst_n presetn
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_PINS_ARGS        = -min_distance 1 -min_distance_in_tracks

# The global placer leaves some bank-pin registers over the blocked channels;
# legalization may carry them a bank's width east, out to the spine.
export DETAIL_PLACEMENT_ARGS = -max_displacement {800 200}

# ============================================================================
# Clock tree
# ============================================================================
# Trunks of clk_vit and tclk from the west edge to the clock centre, with a
# buffer every CLOCK_TRUNK_STEP um
export PRE_CTS_TCL        = $(TOP_DIR)/pre_cts.tcl
export CLOCK_CHAINS_TCL   = $(TOP_DIR)/clock_chains.tcl
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_STEP   = 350

# The stock balancing of macro insertion delays put 3 ns of delay buffers
# ahead of the clock gates. The tree is built without it, and the clk_fe
# root, the top's clk_vit registers and the lane pins are aligned with the
# clk_acc registers afterwards (balance_clock.tcl).
export CTS_BUF_DISTANCE     = 300
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                              -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE)
export CLOCK_BALANCE_TCL       = $(TOP_DIR)/balance_clock.tcl
export CLOCK_GATE_FEED_BUFFER  = sg13g2_buf_16
export CLOCK_GATE_FEED_FANOUT  = 8
export CLOCK_ALIGN_TCL         = $(TOP_DIR)/align_clock.tcl
export CLOCK_BALANCE_BUFFER    = sg13g2_buf_4
export CLOCK_BALANCE_LIMIT     = 40
export CLOCK_BALANCE_TOLERANCE = 0.08
export LANE_SLOW_LIB           = $(LANE_VIEWS)/bd_lane_slow.lib

# Setup repair after the tree is cut off after 300 iterations: before the
# scheduler registered lane_idle, it sat at -0.65 ns for 600 iterations on
# the lanes' outputs, which no sizing or buffering can shorten.
export CTS_REPAIR_ARGS = -setup -max_iterations 300

# Hold is repaired after the tree in one session for each corner, the fast
# corner first (repair_hold.tcl, run by flow.mk). With both corners loaded,
# the gated clocks take the slow corner's latency up to their gates at the
# fast corner too, which showed removal and hold misses of up to 2 ns that
# a session with one corner does not see. The margin covers the change from
# placement to extracted parasitics.
export HOLD_CORNERS      = fast slow
export HOLD_SLACK_MARGIN = 0.08

# ============================================================================
# Routing
# ============================================================================
# Bank nets stay in their channels (bank_blockages.tcl), and the lane pins
# and ports get their antenna diodes before global route.
export ANTENNA_PORT_DIODES  = 1
export BANK_BLOCKAGES_TCL   = $(TOP_DIR)/bank_blockages.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose

# Metal2 and Metal3 are derated less than at the lane. Most of the top's
# core carries no rows, hence no pin access and no follow-pin vias, and the
# overflow that is left lies where the bank channels meet the spine: at
# 0.65 and 0.50 global route had 524 overflows after 10 iterations and 135
# after 20, at 0.55 and 0.40 it had 45 and 9 (run top_recovery4).
export GRT_LAYER_ADJUSTMENTS = Metal2 0.55 Metal3 0.40 Metal4 0.15 Metal5 0.15

# Slew, capacitance and setup are repaired on the global routes, and the
# antenna diodes placed, by post_global_route.tcl instead of the flow's own
# steps, which would repair hold with both corners loaded. Unrepaired slews
# on long routed wires cost 1.95 ns of setup in run top_pass3.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR     = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_DIR)/post_global_route.tcl
export SLEW_MARGIN             = 20
export CAP_MARGIN              = 20
export GRT_REPAIR_ARGS         = -setup_margin 0.05 -max_iterations 300
export GRT_ANTENNA_ITERATIONS  = 3
export ANTENNA_RATIO_MARGIN    = 20

# Antennas left after detailed routing get diodes and a further route, at
# most twice.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export DETAILED_ROUTE_END_ITERATION = 30
export POST_DETAIL_ROUTE_TCL        = $(TOP_DIR)/post_detail_route.tcl

# ============================================================================
# Repair on the routed database
# ============================================================================
# Two clock rounds come first: a root buffer and gate feeds at the clock
# centre (tree), then the groups aligned again on the extracted wires
# (align). Slew, capacitance, setup and hold are then repaired once more,
# one round for each corner in turn (eco.tcl, make top-eco, part of make
# top-final), into the variant eco. Further slow rounds take up the slews
# of the nets that the round before routed again (10 pins over the limit
# after the first in trial p4a, 15 after the second in trial top_pass6). A
# second fast round repairs the hold that the routes of the first one lost
# (+0.08 ns in its own session, -0.05 ns once routed and extracted). The
# last rounds are slow, so that the routes of a fast round are checked at
# the slow corner (a repeater that a late round added drove 567 fF at
# sign-off in top_pass6), and the conditional ones run while a pin stays
# over a limit or a signal net inside the repair's margins. The SRAM round buffers the SRAM data outputs that come near
# their limit (eco_sram_outputs.tcl). A hold round at the fast corner
# follows, since the rounds after the second fast one left hold at +0.037 ns
# at sign-off against the margin of 0.08 ns (run top_pass7). Its delay cells
# and their routes left one repeater at 300.2 fF against 300 at the slow
# corner at sign-off (run make_signoff3), which a fast round does not check:
# a slow round takes the slow corner's limits back to its margin, and a
# second hold round, which finds nothing to do if the slow round changed
# nothing, restores the hold margin last. A round that changes nothing is
# neither routed nor extracted, and the round table (rounds.txt in the eco
# reports) lists what each round changed. The last four rounds changed
# nothing in make_signoff5; they stay until a build of this floorplan shows
# what its rounds change.
export ECO_ROUNDS              = tree align fast slow slow fast slow slow_if slow_if sram hold slow hold
export ECO_TREE_TCL            = $(TOP_DIR)/eco_clock_tree.tcl
export ECO_ALIGN_TCL           = $(TOP_DIR)/eco_clock_align.tcl
export ECO_SRAM_TCL            = $(TOP_DIR)/eco_sram_outputs.tcl
export ECO_CLOCK_CORNER        = slow
export ECO_ROUTE_END_ITERATION = 10

# clk_acc subtrees of about 300 sinks kept within 0.2 ns inside each after
# routing, while the quarters of the tree differed by 0.55 ns (top_pass5).
export CLOCK_ALIGN_SINKS = 400

# A register on a long upper-level clock net had 0.25 ns of clock slew at
# the slow corner (226 ps at the typical corner against 150 ps), and gets a
# buffer of its own.
export CLOCK_SINK_SLEW   = 0.16
export CLOCK_SINK_BUFFER = sg13g2_buf_4

# A net that kept a detour of several millimetres through the spine's
# vertical congestion is driven by a strong buffer beside its driver.
export ECO_DETOUR_BUFFER = sg13g2_buf_8
export ECO_PIN_BUFFER    = sg13g2_buf_4

# About 90% of the SRAM data outputs' 64 fF limit
export ECO_SRAM_LOAD_MAX = 0.058

# The resizer sizes its repeaters for its own estimate of the wire. On the
# routed top, sg13g2_buf_1 repeaters whose nets were then routed through
# the spine drove up to 0.57 pF against their 0.3 pF limit, and their loads
# saw 3.7 ns of slew (trial make_signoff2, fifth round). Repeaters in the
# rounds are therefore sg13g2_buf_4 or stronger.
export ECO_DONT_USE = sg13g2_buf_1 sg13g2_buf_2

# Antenna repair in the rounds holds cumulative ratios 5% under the limit.
export ECO_ANTENNA_CAR_MARGIN = 5

# Hold endpoints that a round's repair leaves under 0.05 ns get a delay cell.
export ECO_HOLD_FLOOR = 0.05
export ECO_HOLD_CELL  = sg13g2_dlygate4sd1_1
