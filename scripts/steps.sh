# =============================================================================
# steps.sh  Step runner shared by the test and check sequences
# =============================================================================

LOGS=${LOGS:-build/test}
mkdir -p "$LOGS"
passed=0
failed=0
opened=0
declare -A result

# A step whose prerequisite failed is failed too, not skipped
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

# Totals of one or more sequences' output, and the exit status. With
# --quiet the output itself is not printed again.
summary() {
    local print=1
    if [ "${1:-}" = --quiet ]; then
        print=0
        shift
    fi
    local out
    out=$(cat "$@")
    [ "$print" -eq 1 ] && printf '%s\n' "$out"
    local total_pass total_open total_fail
    total_pass=$(grep -c '^PASS ' <<< "$out")
    total_open=$(grep -c '^OPEN ' <<< "$out")
    total_fail=$(grep -c '^FAIL ' <<< "$out")
    echo "$total_pass passed, $total_open open, $total_fail failed"
    [ "$total_fail" -eq 0 ] && [ "$total_pass" -gt 0 ]
}
