#!/bin/bash
# every step runs; the run fails if any step fails
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  echo "=== $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$*")
  fi
}

# tile: full flow to its routed layout and views
step make BLOCK=zcull_tile route final views check early
step python3 scripts/check_stage.py zcull_tile route
step make BLOCK=zcull_tile equiv scan-sim

# top: through detailed routing, the ECO on the extracted routes and the final layout
step make BLOCK=zcull eco ir check early
step python3 scripts/check_stage.py zcull cts
step python3 scripts/check_stage.py zcull route
step python3 scripts/check_stage.py zcull eco
step make BLOCK=zcull final equiv scan-sim
step make bist-sim bist-faults targets targets-test

# the mutants proved equal to the RTL after reset
step make mutant-proof

# own checks and the sign-off's function groups
step make xprop
step signoff run signoff/zcull_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/zcull_tile.ci
step signoff run signoff/zcull.toml --only lock,design,bench,coverage,mutants --out build/signoff/zcull.ci

for failure in "${failures[@]}"; do
  echo "failed: $failure"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
