#!/bin/bash
# ============================================================================
# ci.sh  Checks run at every landing
# ============================================================================

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
OUT=build/ci
mkdir -p $OUT
passed=0
failed=0
failed_steps=()

# Step runner
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > $OUT/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 $OUT/$name.log
  fi
}

# Partial sign-off run in its own folder; FAIL and ERROR exit non-zero
signoff_partial() {
  local out=$1
  shift
  signoff run "$@" --out $out
}

# Model and cases
step model python3 model/check_model.py
step cases python3 model/make_cases.py --check

# Function checks at both levels, beside the lane layout
signoff_partial build/signoff/ci-onehunga_bf-function signoff/onehunga_bf.toml \
  --only lock,design,bench,mutants -j 6 > $OUT/function-top.log 2>&1 &
top_function=$!
step lane-layout make THREADS=$THREADS lane
wait $top_function
if [ $? -eq 0 ]; then
  passed=$((passed + 1))
  echo "PASS function-top"
else
  failed=$((failed + 1))
  failed_steps+=(function-top)
  echo "FAIL function-top"
  tail -25 $OUT/function-top.log
fi
step function-lane signoff_partial build/signoff/ci-lane-function signoff/lane.toml --only lock,design,bench

# Lane checks on its layout
step lane-early signoff_partial build/signoff/ci-lane-early signoff/lane.toml --early build/lane/place.def
step lane-floorplan make check-floorplan-lane
step lane-gate python3 scripts/flow_gate.py lane --build build --pending signoff/pending
step lane-equiv make THREADS=$THREADS lane-equiv-final

# Top layout and its checks
step top-layout make THREADS=$THREADS onehunga_bf
step top-early signoff_partial build/signoff/ci-onehunga_bf-early signoff/onehunga_bf.toml --early build/onehunga_bf/place.def
step top-floorplan make check-floorplan-top
step top-gate python3 scripts/flow_gate.py onehunga_bf --build build --pending signoff/pending
step top-equiv make THREADS=$THREADS onehunga_bf-equiv-final

# Result
if [ $failed -gt 0 ]; then
  echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
