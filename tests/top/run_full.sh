#!/bin/sh
# The testbench's full_stores run: both bead stores full in one step (1,024 home
# and 1,024 halo beads), outside sign-off's bench runs for its length (about
# 90,000 clk cycles). From the project's root: tests/top/run_full.sh [BUILD_DIR]
# The RTL and bench files are those of design.json, with the SRAM and
# clock-gate models of tests/models. The run passes only when the bench's last
# line is "BENCH PASS" and its log holds no failure, assertion or Verilator error.
set -e

build=${1:-build/bench_full}
mkdir -p "$build"

files=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))')

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --assert \
  --top-module pfe_tb -Mdir "$build/obj" -o bench -Irtl -Itb \
  tests/models/ICGx2_ASAP7_75t_L.sv tests/models/fakeram_256x128.sv tests/models/fakeram_256x64.sv \
  $files > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; echo "bench-full: compile failed"; exit 1; }

status=0
"$build/obj/bench" +test=full_stores +period_ns=0.7407 +verilator+seed+1 > "$build/run.log" 2>&1 || status=1
grep -E "^run |BENCH|FIGURE|done at cycle|Error|Assertion" "$build/run.log" | head -40 || true
# the bench's last line, before Verilator's own report lines ("- ...")
[ "$(grep -v '^- ' "$build/run.log" | tail -n 1)" = "BENCH PASS" ] || status=1
if grep -q "BENCH FAIL\|Assertion failed\|%Error" "$build/run.log"; then
  status=1
fi
if [ $status -eq 0 ]; then
  echo "bench-full: PASS (log $build/run.log)"
else
  echo "bench-full: FAIL (log $build/run.log)"
fi
exit $status
