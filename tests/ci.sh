#!/usr/bin/env bash
# The checks that every landing runs, each step in turn; exits 1 if any failed
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAILED in $(( $(date +%s) - start )) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^figures:" "$log" | sed 's/^/   /' || true
}

# models and unit checks, and the flow's own checks on bad inputs
step model python3 -m pytest model -q
step pipe sh tests/pipe/run.sh build/ci/pipe
step tile-unit sh tests/tile/run.sh build/ci/tile
step flow-checks bash tests/flow_checks/run.sh build/ci/flow_checks

# sign-off's function checks on the RTL, both levels
step function-top signoff run signoff/pfe_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function-top
step function-tile signoff run signoff/pfe_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function-tile

# implementation at full size, with early sign-off and equivalence at each level
step flow-tile make ci-tile
step flow-top make ci-top

echo "ci:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
