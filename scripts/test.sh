#!/usr/bin/env bash
# =============================================================================
# test.sh  The project's test sequence, as CI runs it
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/test
mkdir -p "$LOGS"
passed=0
failed=0
opened=0
declare -A result

# Step runner: a step whose prerequisite failed is failed too, not skipped
step() {
    local name=$1
    local needs=$2
    shift 2
    local need
    for need in $needs; do
        if [ "${result[$need]:-missing}" != pass ] && [ "${result[$need]:-missing}" != open ]; then
            echo "FAIL  $name (not run: $need did not pass)"
            result[$name]=fail
            failed=$((failed + 1))
            return
        fi
    done
    local start=$SECONDS
    local listed=""
    listed=$(awk -v key="$name" '$1 == key { $1 = ""; print; exit }' signoff/pending)
    if "$@" > "$LOGS/$name.log" 2>&1; then
        if [ -n "$listed" ]; then
            echo "FAIL  $name ($((SECONDS - start)) s): passes, but signoff/pending still lists it"
            result[$name]=fail
            failed=$((failed + 1))
        else
            echo "PASS  $name ($((SECONDS - start)) s)"
            result[$name]=pass
            passed=$((passed + 1))
        fi
    elif [ -n "$listed" ]; then
        # A check of the project's own that misses and is listed as open
        # counts as open, as sign-off counts a pending item.
        echo "OPEN  $name ($((SECONDS - start)) s), listed in signoff/pending:$listed"
        result[$name]=open
        opened=$((opened + 1))
    else
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -25 "$LOGS/$name.log" | sed 's/^/      /'
        result[$name]=fail
        failed=$((failed + 1))
    fi
}

# Models and vectors
step model-test    ""  make model-test
step vectors-check ""  make vectors-check

# Benches, coverage and mutants on the RTL, and the project's own RTL checks
step bench-lane        ""            make bench-lane
step bench-top         ""            make bench-top
step bench-eco         ""            make bench-eco
step check-latency     "bench-lane"  make check-latency
step check-turnaround  ""            make check-turnaround
step check-xprop-lane  ""            make check-xprop-lane
step check-xprop-top   ""            make check-xprop-top

# Lane flow at full size, to the routed database and its views
step synth-lane             ""                make synth-lane
step equivalence-lane       "synth-lane"      make equivalence-lane
step place-lane             "synth-lane"      make place-lane
step check-floorplan-lane   "place-lane"      make check-floorplan-lane
step check-flow-lane        "place-lane"      make check-flow-lane
step early-lane             "place-lane"      make early-lane
step final-lane             "place-lane"      make final-lane
step check-route-lane       "final-lane"      make check-route-lane
step check-route-gate-cases "final-lane"      make check-route-gate-cases
step check-route-gate-lane  "final-lane"      make check-route-gate-lane
step equivalence-final-lane "final-lane"      make equivalence-final-lane
step check-clocks-lane      "final-lane"      make check-clocks-lane
step check-tx-window-lane   "final-lane"      make check-tx-window-lane
step check-utilization-lane "final-lane"      make check-utilization-lane
step check-scan-lane        "final-lane"      make check-scan-lane SCAN_LANE_NETLIST=build/cfec_lane/layout/results/asap7/cfec_lane/base/6_final.v
step lane-views             "final-lane"      make lane-handoff

# Top flow at full size, on the routed lane's views
step synth-top             "lane-views"  make synth-top
step equivalence-top       "synth-top"   make equivalence-top
step place-top             "synth-top"   make place-top
step check-floorplan-top   "place-top"   make check-floorplan-top
step check-flow-top        "place-top"   make check-flow-top
step early-top             "place-top"   make early-top
step cts-top               "place-top"   make cts-top
step grt-top               "cts-top"     make grt-top
step route-top             "grt-top"     make route-top
step eco-top               "route-top"   make eco-top
step final-top             "eco-top"     make final-top
step views-top             "final-top"   make views-top
step check-route-gate-top  "final-top"   make check-route-gate-top
step equivalence-final-top "final-top"   make equivalence-final-top
step eco                   "views-top"   make eco
step eco-equivalence       "eco"         make eco-equivalence
step check-vt              "eco"         make check-vt
step check-flat-timing     "eco"         make check-flat-timing
step check-clocks-top      "eco"         make check-clocks-top
step check-tx-window-top   "eco"         make check-tx-window-top
step check-scan-top        "eco"         make check-scan-top
step skew-reports          "eco"         make skew-reports
step check-skew-report-cases ""          make check-skew-report-cases
step check-bump-sources    "eco"         make check-bump-sources
step check-bump-sources-cases "eco"      make check-bump-sources-cases
step check-pin-map         "eco"         bash -c 'make doc/pin_map.rst && git diff --exit-code doc/pin_map.rst'
step handoff               "eco"         make handoff

echo "$passed passed, $opened open, $failed failed"
[ "$failed" -eq 0 ]
