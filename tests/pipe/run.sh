#!/bin/sh
# Force pipeline check in Verilator, from the project's root: tests/pipe/run.sh [BUILD_DIR]
set -e

build=${1:-build/pipe/verilator}
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module pipe_tb -f tests/pipe/pipe.f -Mdir "$build" -o pipe_tb
"$build/pipe_tb" > "$build/run.log" 2>&1 || true
grep -E "BENCH|FIGURE|pairs checked" "$build/run.log" || true
if grep -q "BENCH FAIL\|Assertion failed\|%Error" "$build/run.log"; then
  exit 1
fi
grep -q "^BENCH PASS" "$build/run.log"
