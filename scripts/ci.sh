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

# The sign-off's function groups read only the RTL and the bench, so they run beside the flow on
# four cores of their own. Each writes its log and exit status, read at the end.
function_groups=lock,design,bench,coverage,mutants
mkdir -p build/ci
rm -f build/ci/*.function.*
(
  for level in zcull_tile zcull; do
    signoff run signoff/$level.toml --only $function_groups -j 4 --out build/signoff/$level.ci \
      > build/ci/$level.function.log 2>&1
    echo $? > build/ci/$level.function.status
  done
) &
function_runs=$!

# tile: full flow to its routed layout and views
step make BLOCK=zcull_tile route final views check early
step python3 scripts/check_stage.py zcull_tile route
step make BLOCK=zcull_tile equiv scan-sim handoff-sdc handoff-sdc-test

# top: through detailed routing, the ECO on the extracted routes and the final layout
step make BLOCK=zcull eco ir check early
step python3 scripts/check_stage.py zcull cts
step python3 scripts/check_stage.py zcull route
step python3 scripts/check_stage.py zcull eco
step make BLOCK=zcull final equiv scan-sim
step make BLOCK=zcull views views-check views-test handoff-sdc
step make bist-sim bist-faults targets targets-test

# the mutants proved equal to the RTL after reset
step make mutant-proof

# own checks and the sign-off's function groups
step make xprop
# the function groups started above
started=$SECONDS
wait $function_runs
echo "--- waited $((SECONDS - started)) s for the function groups"
function_run() {
  cat build/ci/$1.function.log
  [ "$(cat build/ci/$1.function.status 2>/dev/null)" = 0 ]
}
for level in zcull_tile zcull; do
  step function_run $level
done

for failure in "${failures[@]}"; do
  echo "failed: $failure"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
