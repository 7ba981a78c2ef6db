#!/bin/sh
# Tile checks in Verilator, from the project's root: tests/tile/run.sh [BUILD_DIR]
set -e

build=${1:-build/tile/verilator}
mkdir -p "$build/tile" "$build/accumulate"

python3 tests/tile/gen_vectors.py
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --assert --top-module pfe_tile_tb -Mdir "$build/tile" -o tile_tb -f tests/tile/files.f
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --assert --top-module pfe_accumulate_tb -Mdir "$build/accumulate" -o accumulate_tb \
  rtl/pfe_pkg.sv tests/models/ICGx2_ASAP7_75t_L.sv rtl/pfe_clock_gate.sv \
  rtl/pfe_regfile.sv rtl/pfe_result_stage.sv tests/tile/pfe_accumulate_tb.sv

status=0
check() {
  echo "== $*"
  "$@" > "$build/run.log" 2>&1 || status=1
  grep -E "BENCH|FIGURE|Error|Assertion" "$build/run.log" || true
  grep -q "^BENCH PASS" "$build/run.log" || status=1
  if grep -q "BENCH FAIL\|Assertion failed\|%Error" "$build/run.log"; then
    status=1
  fi
}

check "$build/tile/tile_tb" +test=main +seed=1
check "$build/tile/tile_tb" +test=stall +seed=2
check "$build/tile/tile_tb" +test=reset +seed=3
check "$build/tile/tile_tb" +test=hold +seed=4
check "$build/tile/tile_tb" +test=number +seed=5
check "$build/tile/tile_tb" +test=offer +seed=6
check "$build/accumulate/accumulate_tb"
exit $status
