#!/usr/bin/env bash
# Landing checks, one log each under build/ci
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAILED $name ($((SECONDS - started)) s)"
    tail -n 40 "build/ci/$name.log"
  fi
}

# A verdict line must be there: a missing one is a failure, never a pass
verdict_ok() {
  grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$1"
}

signoff_function() {
  signoff run signoff/marsabit_sync.toml -j 6 --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_function | tee build/ci/signoff_function.txt
  verdict_ok build/ci/signoff_function.txt
}

signoff_early() {
  signoff run signoff/marsabit_sync.toml -j 6 --early build/flow/place_global.odb \
    --out build/ci/signoff_early | tee build/ci/signoff_early.txt
  verdict_ok build/ci/signoff_early.txt
}

# Steps that run beside others write their lines to a file of their own, read after the wait
gather() {
  local file=$1
  shift
  cat "$file"
  for name in "$@"; do
    if grep -q "^ok $name" "$file"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures="$failures $name"
    fi
  done
}

# The function checks run beside the flow through global placement: the flow keeps its
# pinned 8 threads, sign-off's function checks take 6. Early sign-off reads the globally
# placed database, so it runs beside detailed placement and the floorplan check.
step model_selftest python3 model/selftest.py
step mutant_proof make --no-print-directory mutant-proof
step signoff_function signoff_function > build/ci/signoff_function.step 2>&1 &
function_pid=$!
step flow_place_global make --no-print-directory place_global
wait $function_pid
gather build/ci/signoff_function.step signoff_function
if [[ " $failures " != *" flow_place_global "* ]]; then
  step signoff_early signoff_early > build/ci/signoff_early.step 2>&1 &
  early_pid=$!
  step flow_place_detail_and_floorplan_check make --no-print-directory ci-place
  wait $early_pid
  gather build/ci/signoff_early.step signoff_early
else
  failed=$((failed + 2))
  failures="$failures flow_place_detail_and_floorplan_check signoff_early"
  echo "FAILED flow_place_detail_and_floorplan_check, signoff_early: no globally placed database"
fi

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
