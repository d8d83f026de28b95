# ============================================================================
# flow.mk  ORFS targets for the lane and the top level
# ============================================================================
# Each level is configured in flow/DESIGN/config.mk, and its runs land in
# build/flow/DESIGN.

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME
FLOW_WORK  ?= $(abspath $(FLOW_DIR)/../build/flow)
FLOW_CORES ?= 4
FLOW_VARIANT ?= base
ECO_VARIANT  ?= $(if $(filter base,$(FLOW_VARIANT)),eco,$(FLOW_VARIANT)_eco)
NUM_CORES  ?= $(FLOW_CORES)
OPENROAD   ?= openroad

# ============================================================================
# Level template: $(1) target prefix, $(2) design name
# ============================================================================
define flow_level

$(1)_WORK    = $(FLOW_WORK)/$(2)
$(1)_RESULTS = $$($(1)_WORK)/results/ihp-sg13g2/$(2)/$(FLOW_VARIANT)
$(1)_OBJECTS = $$($(1)_WORK)/objects/ihp-sg13g2/$(2)/$(FLOW_VARIANT)
$(1)_LOGS    = $$($(1)_WORK)/logs/ihp-sg13g2/$(2)/$(FLOW_VARIANT)
$(1)_ORFS    = $$(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(FLOW_DIR)/$(2)/config.mk \
               WORK_HOME=$$($(1)_WORK) NUM_CORES=$(NUM_CORES)

# The checks run in a fresh openroad session with the flow's variables.
$(1)_ENV     = $$($(1)_ORFS) vars >/dev/null && \
               grep -E '^export [A-Za-z_][A-Za-z0-9_]*=' $$($(1)_OBJECTS)/vars.sh | grep -v '=""' \
               > $$($(1)_OBJECTS)/vars.env && set -a && . $$($(1)_OBJECTS)/vars.env && set +a
$(1)_RUN     = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final
$(1)-synth:
	$$($(1)_ORFS) synth

# The synthesized netlist alone, which needs no views of hardened blocks
.PHONY: $(1)-netlist
$(1)-netlist:
	$$($(1)_ORFS) $$($(1)_RESULTS)/1_2_yosys.v
$(1)-floorplan:
	$$($(1)_ORFS) floorplan
$(1)-place:
	$$($(1)_ORFS) place
$(1)-cts:
	$$($(1)_ORFS) cts
$(1)-grt:
	$$($(1)_ORFS) grt
$(1)-route:
	$$($(1)_ORFS) route
$(1)-final:
	$$($(1)_ORFS) cts
	$$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(1)-hold
	$$($(1)_ORFS) finish
	$$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(1)-eco

# Hold repair after the tree, one session for each corner in HOLD_CORNERS,
# from the tree builder's database into the one that global routing reads.
# A level without HOLD_CORNERS repairs hold in the flow's own steps. Each
# session is reused while its key (4_2_hold_CORNER.key) matches the content
# of what it reads (rounds.sh).
.PHONY: $(1)-hold
$(1)-hold:
	$$($(1)_ENV) && \
	RESULTS=$$($(1)_RESULTS) LOGS=$$($(1)_LOGS) RUN="$$($(1)_RUN)" \
	  bash $(FLOW_DIR)/common/rounds.sh hold

# Repair rounds on the routed database, one for each entry of ECO_ROUNDS,
# into the variant eco. A level without ECO_ROUNDS hands off the flow's own
# routed database. An entry ending in _if runs only if the round before
# left a pin over a slew or capacitance limit, or a signal net over either
# limit less the repair's margin (SLEW_MARGIN, CAP_MARGIN). Each round reads the parasitics that a session of its own
# extracted from the round before (the flow's 6_final.spef for the first),
# and that session reports the round's result. A round that leaves the
# database as it was is neither routed nor extracted. Rounds are reused by
# key as the hold sessions are, and rounds.txt in the variant's reports
# lists them.
$(1)_ECO = $$($(1)_WORK)/results/ihp-sg13g2/$(2)/$(ECO_VARIANT)
$(1)_ECO_LOGS = $$($(1)_WORK)/logs/ihp-sg13g2/$(2)/$(ECO_VARIANT)
.PHONY: $(1)-eco
$(1)-eco:
	$$($(1)_ENV) && \
	RESULTS=$$($(1)_RESULTS) ECO=$$($(1)_ECO) LOGS=$$($(1)_LOGS) ECO_LOGS=$$($(1)_ECO_LOGS) \
	REPORTS=$$($(1)_WORK)/reports/ihp-sg13g2/$(2)/$(ECO_VARIANT) VARS_ENV=$$($(1)_OBJECTS)/vars.env \
	RUN="$$($(1)_RUN)" FINISH="$$($(1)_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds" \
	  bash $(FLOW_DIR)/common/rounds.sh eco

# One openroad session for each corner, so that no view mixes corners.
.PHONY: $(1)-abstract
$(1)-abstract: $(1)-final
	for corner in slow fast typ; do \
	  $$($(1)_ENV) && ABSTRACT_CORNER=$$$$corner \
	    $$($(1)_RUN) $(FLOW_DIR)/common/abstract.tcl || exit 1; \
	done

# Databases that the early sign-off run reads
.PHONY: $(1)-place-db $(1)-synth-netlist
$(1)-place-db:
	@echo $$($(1)_RESULTS)/3_place.odb
$(1)-synth-netlist:
	@echo $$($(1)_RESULTS)/1_2_yosys.v

# Flow through placement with the post-placement checks, as CI runs it.
.PHONY: $(1)-ci $(1)-check $(1)-check-place $(1)-check-negative
$(1)-ci:
	@start=$$$$(date +%s); \
	$$($(1)_ORFS) place && \
	$$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(1)-check; \
	status=$$$$?; \
	echo "$(1)-ci: $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; \
	exit $$$$status

$(1)-check $(1)-check-place:
	$$($(1)_ENV) && \
	$$($(1)_RUN) $(FLOW_DIR)/common/check_place.tcl; place=$$$$?; \
	$$($(1)_RUN) $(FLOW_DIR)/../scripts/check_floorplan.tcl; floorplan=$$$$?; \
	exit $$$$(( place | floorplan ))

# Both checks must fail on a bad input: a wrong utilization target, and an
# SDC with one more constraint whose port matches nothing.
$(1)-check-negative:
	$$($(1)_ENV) && \
	if FLOORPLAN_UTILIZATION=0.70 $$($(1)_RUN) $(FLOW_DIR)/../scripts/check_floorplan.tcl; then \
	  echo "$(1)-check-negative: check_floorplan passed a wrong utilization target"; exit 1; \
	fi && \
	bad_sdc=$$($(1)_OBJECTS)/unmatched.sdc && \
	printf 'source %s\nset_output_delay 1.0 -clock [get_clocks *] [get_ports no_such_port]\n' \
	  "$$$$TIMING_SDC_FILE" > $$$$bad_sdc && \
	if TIMING_SDC_FILE=$$$$bad_sdc $$($(1)_RUN) $(FLOW_DIR)/common/check_place.tcl; then \
	  echo "$(1)-check-negative: check_place passed an unmatched constraint"; exit 1; \
	fi && \
	echo "$(1)-check-negative: both checks failed as expected"

.PHONY: $(1)-images $(1)-clean
$(1)-images:
	$$($(1)_ENV) && QT_QPA_PLATFORM=offscreen \
	  $$($(1)_RUN) $(FLOW_DIR)/common/images.tcl

$(1)-clean:
	rm -rf $$($(1)_WORK)

endef

$(eval $(call flow_level,lane,bd_lane))
ifneq ($(wildcard $(FLOW_DIR)/bd_top/config.mk),)
$(eval $(call flow_level,top,bd_top))
endif
