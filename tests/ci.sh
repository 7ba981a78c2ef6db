#!/usr/bin/env bash
# The checks that every landing runs; exits 1 if any failed.
#
# The steps run in three lanes side by side, so that the whole run stays near 20 minutes
# on the 15-core build machine:
#   lane 1, cores 0-2:   model, unit and flow-script checks, then sign-off's function
#                        checks of the tile (3 jobs)
#   lane 2:              the tile's flow (6 threads on cores 9-14), its four-state reset
#                        check, the top's flow (4 threads on cores 3-6; its scan flush on
#                        cores 0-2) and the top's reset check, each flow on the cores that
#                        the makefiles give it, since a stage's record holds its command
#   lane 3, cores 11-14: sign-off's function checks of the top (4 jobs), the longest step
# Thread counts are those of the committed flow, so the layouts equal those of any make
# run. Each step's log is build/ci/NAME.log; the summary comes at the end.
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# $(step NAME COMMAND...): runs one step, writes build/ci/NAME.result
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  echo "== $name: started $(date -u +%H:%M:%S): $*"
  if "$@" > "$log" 2>&1; then
    echo "passed $(( $(date +%s) - start ))" > build/ci/$name.result
  else
    echo "failed $(( $(date +%s) - start ))" > build/ci/$name.result
  fi
  echo "== $name: $(cut -d' ' -f1 build/ci/$name.result) in $(cut -d' ' -f2 build/ci/$name.result) s"
}

lane1() {
  step model taskset -c 0-2 python3 -m pytest model -q
  step pipe taskset -c 0-2 sh tests/pipe/run.sh build/ci/pipe
  step tile-unit taskset -c 0-2 sh tests/tile/run.sh build/ci/tile
  step flow-checks env CPUS=0-2 THREADS=3 bash tests/flow_checks/run.sh build/ci/flow_checks
  step function-tile taskset -c 0-2 signoff run signoff/pfe_tile.toml \
    --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci-function-tile
}

lane2() {
  step flow-tile make ci-tile
  step reset-check-tile make reset-check-tile
  step flow-top make ci-top
  step reset-check-top make reset-check-top
}

lane3() {
  step function-top taskset -c 11-14 signoff run signoff/pfe_top.toml \
    --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function-top
}

start=$(date +%s)
lane1 &
lane1_pid=$!
lane2 &
lane2_pid=$!
lane3 &
lane3_pid=$!
wait $lane1_pid $lane2_pid $lane3_pid

# summary in a fixed order; a step without a result (a lane that died) fails
passed=0
failed=0
failures=""
for name in model pipe tile-unit flow-checks function-tile flow-tile reset-check-tile flow-top reset-check-top \
    function-top; do
  log=build/ci/$name.log
  result=$(cat build/ci/$name.result 2>/dev/null || echo "failed -")
  echo "== $name: ${result%% *} in ${result##* } s"
  if [ "${result%% *}" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   last lines of $log:"
    tail -n 25 "$log" 2>/dev/null | sed 's/^/   | /'
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^figures:" "$log" 2>/dev/null | sed 's/^/   /' || true
done

echo "ci:$failures"
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
