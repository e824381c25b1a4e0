#!/bin/bash
# CI steps
set -uo pipefail

build=${BUILD_DIR:-build/sdeq}
logs=build/ci-logs
mkdir -p "$logs"
passed=0
failed=0
declare -A pid_of

# Start one step in the background, its output in its own log.
# launch NAME COMMAND...
launch() {
  local name=$1
  shift
  echo "ci: $name started (log $logs/$name.log)"
  (
    start=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    status=$?
    echo $((SECONDS - start)) > "$logs/$name.seconds"
    exit $status
  ) &
  pid_of[$name]=$!
}

# Wait for steps, count each, and stop after a failure with the count of steps.
# collect NAME...
collect() {
  local name stop=0
  for name in "$@"; do
    if wait "${pid_of[$name]}"; then
      echo "ci: $name passed in $(cat "$logs/$name.seconds") s"
      passed=$((passed + 1))
    else
      echo "ci: $name FAILED after $(cat "$logs/$name.seconds" 2>/dev/null || echo '?') s, the end of its log:"
      tail -20 "$logs/$name.log"
      failed=$((failed + 1))
      stop=1
    fi
  done
  if [ "$stop" -ne 0 ]; then
    echo "$passed passed, $failed failed"
    exit 1
  fi
}

# The flow takes longest, so the simulation steps run beside it.
launch flow make global_place
launch function signoff run signoff/sdeq.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff-ci-function
launch model make model-test
launch power_faults make -s -f scripts/power/power.mk power-faults POWER_DIR=build/ci-power
launch eco_bench bash -c "make eco-sources && signoff run signoff/sdeq_eco.toml --only design,bench --out build/signoff-ci-eco \
  && make eco-model-test && make eco-derive-test"
collect function model power_faults eco_bench flow

# checks on the placed database
launch faults make faults
launch early signoff run signoff/sdeq.toml --early "$build/5_global_place.odb" --out build/signoff-ci-early
launch floorplan make check_floorplan
collect faults early floorplan

echo "$passed passed, $failed failed"
