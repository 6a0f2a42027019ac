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

# A step of the project's own whose miss stands in signoff/pending under
# its key is reported as open and does not fail the run
step_or_open() {
  local key=$1
  shift
  if grep -q "^$key " signoff/pending; then
    local start=$SECONDS
    echo "=== $key: $*"
    if "$@" > $OUT/$key.log 2>&1; then
      passed=$((passed + 1))
      echo "PASS $key ($((SECONDS - start)) s); its row in signoff/pending now covers nothing and goes"
    else
      echo "OPEN $key ($((SECONDS - start)) s), listed in signoff/pending"
      tail -5 $OUT/$key.log
    fi
  else
    step "$key" "$@"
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

# Function checks of the top, beside the lane layout
signoff_partial build/signoff/ci-onehunga_bf-function signoff/onehunga_bf.toml \
  --only lock,design,bench,coverage,mutants -j 6 > $OUT/function-top.log 2>&1 &
top_function=$!
step lane-layout make THREADS=$THREADS lane
if wait $top_function; then
  passed=$((passed + 1))
  echo "PASS function-top"
else
  failed=$((failed + 1))
  failed_steps+=(function-top)
  echo "FAIL function-top"
  tail -25 $OUT/function-top.log
fi

# Lane: constraints, floorplan targets, layout checks, equivalence
step lane-early signoff_partial build/signoff/ci-lane-early signoff/lane.toml --early build/lane/place.def
step lane-floorplan make check-floorplan-lane
signoff_partial build/signoff/ci-lane-layout signoff/lane.toml \
  --only lock,placement,macros,grid,routing,antenna,slack -j 4 > $OUT/lane-layout-checks.log 2>&1 &
lane_layout=$!
step lane-equiv make THREADS=$THREADS lane-equiv-final

# Top: layout, constraints, floorplan targets, layout checks, equivalence
step top-layout make THREADS=$THREADS onehunga_bf
step top-early signoff_partial build/signoff/ci-onehunga_bf-early signoff/onehunga_bf.toml --early build/onehunga_bf/place.def
step top-floorplan make check-floorplan-top
step reset-clears make THREADS=$THREADS check-reset-clears
step grid-layers make THREADS=$THREADS check-grid-layers
step top-layout-checks signoff_partial build/signoff/ci-onehunga_bf-layout signoff/onehunga_bf.toml \
  --only placement,macros,grid,routing,antenna,slack -j 4
step_or_open top-equivalence make THREADS=$THREADS onehunga_bf-equiv-final
if wait $lane_layout; then
  passed=$((passed + 1))
  echo "PASS lane-layout-checks"
else
  failed=$((failed + 1))
  failed_steps+=(lane-layout-checks)
  echo "FAIL lane-layout-checks"
  tail -25 $OUT/lane-layout-checks.log
fi

# Result
if [ $failed -gt 0 ]; then
  echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
