# ============================================================================
# Makefile  Mahonia-BD build, checks and hand-off views
# ============================================================================

SHELL  := /bin/bash
PYTHON ?= python3

.PHONY: all model model-check bench ci self-tests signoff

all: signoff

include flow/flow.mk
-include tests/checks.mk

# ============================================================================
# Reference model and generated test inputs
# ============================================================================
model:
	$(PYTHON) model/make_lane_vectors.py
	$(PYTHON) model/make_top_vectors.py

model-check:
	$(PYTHON) tests/model/test_model.py

# ============================================================================
# Function checks of both levels
# ============================================================================
bench:
	signoff run signoff/bd_lane.toml --only lock,design,bench --out build/signoff/bench_lane
	signoff run signoff/bd_top.toml --only lock,design,bench --out build/signoff/bench_top

# ============================================================================
# Sign-off: both levels rebuilt to GDS, both sign-off runs, own checks
# ============================================================================
signoff:
	bash scripts/signoff.sh

# ============================================================================
# Hand-off views
# ============================================================================
# From the database that each level hands off, the sign-off runs' extracted
# parasitics and the flat clock report, so those must have run first.
HANDOFF         ?= build/handoff
LANE_DB         := build/flow/bd_lane/results/ihp-sg13g2/bd_lane/base
TOP_DB          := build/flow/bd_top/results/ihp-sg13g2/bd_top/eco
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/bd_lane $(HANDOFF)/bd_top
	cp $(LANE_DB)/6_final.gds $(HANDOFF)/bd_lane/bd_lane.gds
	cp $(LANE_DB)/6_final.v $(HANDOFF)/bd_lane/bd_lane.v
	cp $(LANE_DB)/bd_lane.lef $(LANE_DB)/bd_lane_slow.lib $(LANE_DB)/bd_lane_typ.lib $(LANE_DB)/bd_lane_fast.lib $(HANDOFF)/bd_lane/
	cp constraints/bd_lane_func.sdc constraints/bd_lane_shift.sdc $(HANDOFF)/bd_lane/
	for corner in $(HANDOFF_CORNERS); do cp build/signoff/bd_lane/parasitics/$$corner.spef $(HANDOFF)/bd_lane/bd_lane_$$corner.spef || exit 1; done
	cp $(TOP_DB)/6_final.gds $(HANDOFF)/bd_top/bd_top.gds
	cp $(TOP_DB)/6_final.v $(HANDOFF)/bd_top/bd_top.v
	cp constraints/bd_top_func.sdc constraints/bd_top_shift.sdc $(HANDOFF)/bd_top/
	for corner in $(HANDOFF_CORNERS); do cp build/signoff/bd_top/parasitics/$$corner.spef $(HANDOFF)/bd_top/bd_top_$$corner.spef || exit 1; done
	cp build/checks/flat/clocks_slow.rpt $(HANDOFF)/bd_top/clock_report_slow.rpt
	cp build/checks/flat/clocks_fast.rpt $(HANDOFF)/bd_top/clock_report_fast.rpt
	ls -l $(HANDOFF)/bd_lane $(HANDOFF)/bd_top

# ============================================================================
# Continuous integration
# ============================================================================
ci:
	bash scripts/ci.sh

# The project's own checks, each run once on a good and once on a bad input
self-tests: fourstate fourstate-negative
