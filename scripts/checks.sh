#!/usr/bin/env bash
# =============================================================================
# checks.sh  The project's own checks after both sign-off runs
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/checks/logs
source scripts/steps.sh
# The lane bench's latency run, whose log name carries its plusargs. With no
# such log the pattern itself is passed, and the check fails on it.
LATENCY_LOG="$(echo build/signoff/cfec_lane/bench/run.test=latency*.log)"

# Models, vectors and the RTL
{
    step model-test       ""  make model-test
    step vectors-check    ""  make vectors-check
    step check-latency    ""  make check-latency LANE_LATENCY_LOG="$LATENCY_LOG"
    step check-turnaround ""  make check-turnaround
    step check-xprop-lane ""  make check-xprop-lane
    step check-xprop-top  ""  make check-xprop-top

    # Routed lane
    step check-clocks-lane      ""  make check-clocks-lane
    step check-tx-window-lane   ""  make check-tx-window-lane
    step capture-timing         ""  make capture-timing
    step check-utilization-lane ""  make check-utilization-lane
    step check-scan-lane        ""  make check-scan-lane SCAN_LANE_NETLIST=build/cfec_lane/layout/results/asap7/cfec_lane/base/6_final.v
    step check-spares-lane      ""  make check-spares-lane

    # Routed top
    step check-vt                 ""  make check-vt
    step check-flat-timing        ""  make check-flat-timing
    step check-clocks-top         ""  make check-clocks-top
    step check-tx-window-top      ""  make check-tx-window-top
    step check-scan-top           ""  make check-scan-top
    step check-spares-top         ""  make check-spares-top
    step skew-reports             ""  make skew-reports
    step check-bump-sources       ""  make check-bump-sources
    step check-pin-map            ""  bash -c 'make doc/pin_map.rst && git diff --exit-code doc/pin_map.rst'

    # Checks seen to fail on bad inputs
    step check-skew-report-cases  ""  make check-skew-report-cases
    step check-bump-sources-cases ""  make check-bump-sources-cases
    step check-spares-cases       ""  make check-spares-cases
    step check-capture-cases      ""  make check-capture-cases
} 2>&1 | tee "$LOGS/sequence_checks.txt"

summary --quiet "$LOGS/sequence_checks.txt"
