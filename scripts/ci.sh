#!/bin/bash
# CI steps
set -uo pipefail

build=${BUILD_DIR:-build/sdeq}
passed=0
failed=0

# Run one step, and stop at the first failure with the count of steps.
# step NAME COMMAND...
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  if "$@"; then
    echo "ci: $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED after $((SECONDS - start)) s"
    failed=$((failed + 1))
    echo "$passed passed, $failed failed"
    exit 1
  fi
}

step "sign-off lock, design, bench, coverage and mutants" \
  signoff run signoff/sdeq.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-function
step "model tests" make model-test
step "flow through global placement" make global_place
step "stage checks stop planted faults" make faults
step "sign-off early checks on the placed database" \
  signoff run signoff/sdeq.toml --early "$build/5_global_place.odb" --out build/signoff-ci-early
step "floorplan and scan check" make check_floorplan

echo "$passed passed, $failed failed"
