#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Both levels to GDS, sign-off and the project's own checks
# ============================================================================
set -u
export TMPDIR=/tmp
LOG=build/signoff_run
mkdir -p "$LOG"
results=()
failed=0
open=0

# Each step runs in turn, and a failed step does not stop the rest.
step() {
    local name=$1
    shift
    local begin=$SECONDS
    "$@" >"$LOG/$name.log" 2>&1
    local rc=$?
    local minutes=$(( (SECONDS - begin) / 60 ))
    if [ "$rc" = 0 ]; then
        results+=("PASS $name (${minutes} min)")
    elif [ "$rc" = 3 ]; then
        results+=("OPEN $name (every failure listed in signoff/pending, ${minutes} min)")
        open=$((open + 1))
    else
        results+=("FAIL $name (exit $rc, ${minutes} min, log $LOG/$name.log)")
        failed=$((failed + 1))
    fi
    echo "${results[-1]}"
}

# Exit 0 for SIGNOFF PASS, 3 for SIGNOFF OPEN, 1 otherwise
verdict() {
    grep -q "^SIGNOFF PASS" "$1" && return 0
    grep -q "^SIGNOFF OPEN" "$1" && return 3
    return 1
}
export -f verdict

for tool in signoff openroad yosys verilator iverilog klayout sta; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# The flows run one after the other with 14 threads on the 15 cores, a fixed
# count so that a run repeats; the top's thirteen repair rounds took 15 to
# 22 minutes each with 8 threads (run make_signoff4).
FLOW_THREADS=14

# ============================================================================
# Lane
# ============================================================================
step lane_flow     make lane-final lane-abstract FLOW_CORES=$FLOW_THREADS
step lane_signoff  bash -c 'signoff run signoff/bd_lane.toml -j 8 --out build/signoff/bd_lane | tee build/signoff_run/lane_signoff.out; verdict build/signoff_run/lane_signoff.out'

# ============================================================================
# Top
# ============================================================================
step top_flow      make top-final FLOW_CORES=$FLOW_THREADS
step top_signoff   bash -c 'signoff run signoff/bd_top.toml -j 8 --out build/signoff/bd_top | tee build/signoff_run/top_signoff.out; verdict build/signoff_run/top_signoff.out'

# ============================================================================
# The project's own checks
# ============================================================================
step fourstate       make fourstate
step lane_floorplan  make lane-check FLOW_CORES=4
step top_floorplan   make top-check FLOW_CORES=4
step scan_shift_lane make scan-shift-lane
step scan_shift_top  make scan-shift-top
step handoff_sdc     make handoff-sdc
step flat_timing     make flat-timing

# ============================================================================
# Hand-off views
# ============================================================================
step handoff         make handoff
step handoff_check   make handoff-check

echo
printf '%s\n' "${results[@]}" > "$LOG/summary.txt"
if [ "$failed" = 0 ] && [ "$open" = 0 ]; then
    echo "make signoff: every level signed off and every own check passed"
    exit 0
fi
echo "make signoff: $failed of ${#results[@]} steps failed, $open open on listed rows (summary in $LOG/summary.txt)"
exit 1
