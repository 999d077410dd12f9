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
declare -A result

# Step runner: a step whose prerequisite failed is failed too, not skipped
step() {
    local name=$1
    local needs=$2
    shift 2
    local need
    for need in $needs; do
        if [ "${result[$need]:-missing}" != pass ]; then
            echo "FAIL  $name (not run: $need did not pass)"
            result[$name]=fail
            failed=$((failed + 1))
            return
        fi
    done
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)"
        result[$name]=pass
        passed=$((passed + 1))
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

# Benches on the RTL
step bench-lane    ""  make bench-lane
step bench-top     ""  make bench-top

# Lane flow at full size
step synth-lane           ""            make synth-lane
step equivalence-lane     "synth-lane"  make equivalence-lane
step place-lane           "synth-lane"  make place-lane
step check-floorplan-lane "place-lane"  make check-floorplan-lane
step check-flow-lane      "place-lane"  make check-flow-lane
step early-lane           "place-lane"  make early-lane

# Top flow at full size, on the placed lane's views
step lane-views           "place-lane"  make lane-views
step synth-top            "lane-views"  make synth-top
step equivalence-top      "synth-top"   make equivalence-top
step place-top            "synth-top"   make place-top
step check-floorplan-top  "place-top"   make check-floorplan-top
step check-flow-top       "place-top"   make check-flow-top
step early-top            "place-top"   make early-top

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
