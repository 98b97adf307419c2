#!/bin/bash
# every step runs; the run fails if any step fails
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  echo "=== $*"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$*")
  fi
  echo "--- $((SECONDS - started)) s"
}

# Steps that need no flow result of their own run in the background, each writing its log and
# exit status, read at the end.
mkdir -p build/ci
rm -f build/ci/*.log build/ci/*.status
background() {
  local name=$1
  shift
  ( "$@" > build/ci/$name.log 2>&1; echo $? > build/ci/$name.status ) &
}
collect() {
  cat build/ci/$1.log
  [ "$(cat build/ci/$1.status 2>/dev/null)" = 0 ]
}

# The sign-off's function groups read only the RTL and the bench, so they run beside the flow on
# four cores of their own.
function_groups=lock,design,bench,coverage,mutants
function_runs() {
  local status=0
  for level in zcull_tile zcull; do
    signoff run signoff/$level.toml --only $function_groups -j 4 --out build/signoff/$level.ci || status=1
  done
  return $status
}
background functions function_runs

# tile: full flow to its routed layout and views
step make BLOCK=zcull_tile route final views check early
step python3 scripts/check_stage.py zcull_tile route
step make BLOCK=zcull_tile equiv scan-sim views-check
# the tile's hand-off constraints, one session at a time beside the top's flow
background handoff make BLOCK=zcull_tile handoff-sdc handoff-sdc-test HANDOFF_SDC_JOBS=1

# top: through detailed routing, the ECO on the extracted routes and the final layout
step make BLOCK=zcull eco ir check early
step python3 scripts/check_stage.py zcull cts
step python3 scripts/check_stage.py zcull route
step python3 scripts/check_stage.py zcull eco
step make BLOCK=zcull final equiv scan-sim
step make BLOCK=zcull views views-check views-test
step make bist-sim bist-faults targets targets-test
step make stuck-at stuck-at-test

# the mutants proved equal to the RTL after reset
step make mutant-proof

# own checks, then the steps started in the background
step make xprop
step make tile-reset tile-reset-test
started=$SECONDS
wait
echo "--- waited $((SECONDS - started)) s for the background steps"
step collect functions
step collect handoff

for failure in "${failures[@]}"; do
  echo "failed: $failure"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
