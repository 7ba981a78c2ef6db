#!/bin/sh
# The SRAM models' check that no pin moves at the macro's falling clock edge, run
# twice on the top's testbench (reset_min test):
#   good: the design's RTL from a random start state (Verilator's random reset, seed
#         7), where every signal takes its first value at time 0; the check must stay
#         quiet;
#   bad:  a copy of the RTL with one force-store SRAM's clock inverted, which moves its
#         pins at its falling edge; the check must fire.
# Exits 0 only if both hold. From the project's root:
#   tests/models/run_edge_check.sh [BUILD_DIR]
set -e

build=${1:-build/sram_edge_check}
rm -rf "$build"
mkdir -p "$build/rtl_bad"

files=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))')

# the bad copy: the SRAM wrapper's macro clocked by the inverted clock
cp rtl/*.sv "$build/rtl_bad/"
sed -i 's/\.clk    (clk)/.clk    (~clk)/' "$build/rtl_bad/pfe_sram_256x64.sv"
if cmp -s rtl/pfe_sram_256x64.sv "$build/rtl_bad/pfe_sram_256x64.sv"; then
  echo "edge check: the bad copy did not change"
  exit 1
fi
bad_files=$(echo "$files" | sed "s#rtl/#$build/rtl_bad/#g")

compile() {
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --assert \
    --x-initial unique --x-assign unique \
    --top-module pfe_tb -Mdir "$1" -o bench -I"$2" -Itb \
    tests/models/ICGx2_ASAP7_75t_L.sv tests/models/fakeram_256x128.sv tests/models/fakeram_256x64.sv \
    $3 > "$1.compile.log" 2>&1 || { tail -20 "$1.compile.log"; echo "edge check: compile failed"; exit 1; }
}
compile "$build/good" rtl "$files"
compile "$build/bad" "$build/rtl_bad" "$bad_files"

"$build/good/bench" +test=reset_min +period_ns=0.7407 +verilator+rand+reset+2 +verilator+seed+7 \
  > "$build/good.log" 2>&1 || true
"$build/bad/bench" +test=reset_min +period_ns=0.7407 +verilator+rand+reset+2 +verilator+seed+7 \
  > "$build/bad.log" 2>&1 || true

status=0
if grep -q "a pin moved at the falling clock edge" "$build/good.log"; then
  echo "edge check: FAIL, the check fired on the design's RTL: $(grep -m1 'a pin moved' "$build/good.log")"
  status=1
else
  echo "edge check: quiet on the design's RTL from a random start state ($(grep -m1 -E 'BENCH' "$build/good.log"))"
fi
if grep -q "a pin moved at the falling clock edge" "$build/bad.log"; then
  echo "edge check: fired on the inverted SRAM clock: $(grep -m1 'a pin moved' "$build/bad.log")"
else
  echo "edge check: FAIL, the check stayed quiet on the inverted SRAM clock"
  status=1
fi
exit $status
