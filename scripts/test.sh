#!/usr/bin/env bash
# =============================================================================
# test.sh  The project's test sequence, as CI runs it
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh
start=$SECONDS

# Benches, coverage and mutants on the RTL, beside the flow
(
    step bench-lane "" make bench-lane
    step bench-top  "" make bench-top
) > "$LOGS/sequence_bench.txt" 2>&1 &
bench_pid=$!

# Lane flow at full size, to the routed database and its views
(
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
    step check-route-gate-top  "final-top"   make check-route-gate-top
    step equivalence-final-top "final-top"   make equivalence-final-top
) > "$LOGS/sequence_flow.txt" 2>&1

wait "$bench_pid"
echo "CI sequence took $((SECONDS - start)) s"
summary "$LOGS/sequence_bench.txt" "$LOGS/sequence_flow.txt"
