#!/bin/sh
# ============================================================================
# run.sh : model-check the retry protocol and pipeline
# ============================================================================

set -u

model_dir=${MODEL_DIR:-$(cd "$(dirname "$0")" && pwd)}
build_dir=${BUILD_DIR:-$model_dir/../../build/murphi}
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 2
  fi
done
mkdir -p "$build_dir" || exit 2

failures=0
summary=""

# ----------------------------------------------------------------------------
# One check: name, model, expected outcome, constant overrides
# ----------------------------------------------------------------------------
# The expected outcome is "pass" or the message that the verifier must stop
# on. A superseded rule that no longer fails means the check lost its teeth.

check() {
  name=$1
  model=$2
  expect=$3
  shift 3

  source_file="$build_dir/$name.m"
  if ! cp "$model_dir/$model" "$source_file"; then
    echo "FAIL $name: cannot read $model_dir/$model"
    failures=$((failures + 1))
    return
  fi
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant *: " "$source_file"; then
      echo "FAIL $name: constant $constant not found in $model"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^\(  $constant *: \).*;/\1$value;/" "$source_file"
  done

  log="$build_dir/$name.log"
  if ! rumur --colour off --threads "$threads" --output "$build_dir/$name.c" "$source_file" >"$log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model"
    tail -5 "$log"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$build_dir/$name" "$build_dir/$name.c" >>"$log" 2>&1; then
    echo "FAIL $name: the generated verifier did not compile"
    failures=$((failures + 1))
    return
  fi

  start=$(date +%s)
  timeout "$time_limit" "$build_dir/$name" >>"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  explored=$(grep -A2 'State Space Explored' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    verdict="FAIL (no result within $time_limit s)"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      verdict="pass"
    else
      message=$(grep -A2 'error trace for\|violated\|failed' "$log" | grep -v '^--$' | sed -n 3p)
      verdict="FAIL ($message)"
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
      message=$(grep -o "$expect" "$log" | head -1)
      verdict="pass (fails as expected: $message)"
    else
      verdict="FAIL (expected the error '$expect')"
    fi
  fi
  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  line=$(printf '%-30s %6ss  %s\n        %s' "$name" "$seconds" "$verdict" "$explored")
  echo "$line"
  summary="$summary$line
"
}

# ----------------------------------------------------------------------------
# Protocol between two dies
# ----------------------------------------------------------------------------

# The verifier runs on several threads, so a superseded restart rule may first
# show up as any of these errors.
restart_errors="old flit delivered after a reset\\|data lost, duplicated or out of order\\|flit freed before it was delivered"

check protocol                  cfec_protocol.m pass
check protocol_progress         cfec_protocol.m pass LINK_DEPTH=1 CHECK_PROGRESS=true
check protocol_old_restart      cfec_protocol.m "$restart_errors" OLD_RESTART=true
check protocol_old_ack_range    cfec_protocol.m "valid ack discarded after a replay" OLD_ACK_RANGE=true
check protocol_old_nak          cfec_protocol.m "replay started by a nak that no loss raised" OLD_NAK=true
check protocol_short_reset      cfec_protocol.m "$restart_errors\\|receiver within the sent range" SHORT_RESET=true

# Timer off. A core reset also ends the stall, by dropping the held flits, so
# the two stall checks allow none and stop on a short trace.
progress_error='liveness property "every written flit acknowledged" violated'

check protocol_timer_off_loss   cfec_protocol.m "$progress_error" LINK_DEPTH=1 CHECK_PROGRESS=true REPLAY_TIMER=false REPLAY_FORCE=false RESET_LIMIT=0 RX_BUFFER_FULL=false
check protocol_timer_off_full   cfec_protocol.m "$progress_error" LINK_DEPTH=1 CHECK_PROGRESS=true REPLAY_TIMER=false REPLAY_FORCE=false RESET_LIMIT=0 LINK_ERRORS=false
check protocol_timer_off_force  cfec_protocol.m pass LINK_DEPTH=1 CHECK_PROGRESS=true REPLAY_TIMER=false

# ----------------------------------------------------------------------------
# Retry pipeline of one group
# ----------------------------------------------------------------------------

# An aliased epoch credits an old take. This breaks the credit count and the
# count of taken flits, and any of their checks may catch it first.
credit_errors="credits conserved\\|credit count out of range\\|taken count ahead of the lane\\|taken count behind the lane\\|run marks out of balance"

check pipeline                  cfec_retry_pipeline.m pass
check pipeline_feed             cfec_retry_pipeline.m pass SUSTAINED_FEED=true
check pipeline_pin_turnaround_5 cfec_retry_pipeline.m "nak turnaround to the pin register over the limit" PIN_TURNAROUND=5
check pipeline_turnaround_6     cfec_retry_pipeline.m "nak turnaround to slot A over the limit" TURNAROUND=6
check pipeline_replay_gap_2     cfec_retry_pipeline.m "$credit_errors" REPLAY_GAP=2
check pipeline_feed_interval_3  cfec_retry_pipeline.m "encoder waited on an empty staging queue" SUSTAINED_FEED=true TAKE_INTERVAL=3
check pipeline_old_nak          cfec_retry_pipeline.m "nak replay from a flit that the lane has not taken" OLD_NAK_READ=true

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

echo
printf '%s' "$summary" > "$build_dir/summary.txt"
if [ "$failures" -ne 0 ]; then
  echo "MODEL CHECK FAILED: $failures check(s)"
  exit 1
fi
echo "MODEL CHECK PASSED"
