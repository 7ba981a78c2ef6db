#!/bin/sh
# Checks every carry-save product of the force pipe, at the parameters the pipe uses,
# against exact arithmetic (tests/pipe/mul_check.cpp). Run from the repository root;
# BUILD is the build folder, RTL the folder of the sources.
BUILD=${BUILD:-build/pipe/mul}
RTL=${RTL:-rtl}
status=0

# name A_W A_SIGNED B_W B_SIGNED W INCREMENT BIAS; a square has B_W 0 and its ZERO in BIAS
while read -r name a_w a_signed b_w b_signed w increment bias; do
  folder=$BUILD/$name
  if [ "$b_w" = 0 ]; then
    top=pfe_square_csa
    sources="$RTL/pfe_csa_tree.sv $RTL/pfe_square_csa.sv"
    options="-GD_W=$a_w -GD_SIGNED=$a_signed -GW=$w -GZERO=$bias
      -CFLAGS -DSQUARE -CFLAGS -DA_W=$a_w -CFLAGS -DA_SIGNED=$a_signed -CFLAGS -DW=$w"
  else
    top=pfe_mul_csa
    sources="$RTL/pfe_csa_tree.sv $RTL/pfe_mul_csa.sv"
    options="-GA_W=$a_w -GA_SIGNED=$a_signed -GB_W=$b_w -GB_SIGNED=$b_signed -GW=$w -GINCREMENT=$increment -GBIAS=$bias
      -CFLAGS -DA_W=$a_w -CFLAGS -DA_SIGNED=$a_signed -CFLAGS -DB_W=$b_w -CFLAGS -DB_SIGNED=$b_signed
      -CFLAGS -DW=$w -CFLAGS -DINCREMENT=$increment -CFLAGS -DBIAS=$bias"
  fi
  if ! verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-UNUSEDSIGNAL --top-module $top $options \
      -CFLAGS -O2 -Mdir $folder -o mul_check $sources tests/pipe/mul_check.cpp > $folder.log 2>&1; then
    echo "$name: build failed (see $folder.log)"
    echo "MUL FAIL"
    status=1
    continue
  fi
  result=$($folder/mul_check | tail -2 | tr '\n' ' ')
  echo "$name: $result"
  case "$result" in
    *"MUL PASS"*) ;;
    *) status=1 ;;
  esac
done <<'LIST'
square 13 1 0 0 26 0 52'h6000000000002
dot 17 1 13 1 30 0 32768
weight 13 0 11 0 26 0 0
weight_square 15 0 0 0 29 0 0
gamma 17 0 8 0 25 1 0
sigma 12 1 8 0 20 0 0
dissipative 17 0 14 1 28 1 0
random 16 1 15 0 31 1 0
conservative 15 0 8 0 23 0 128
force 21 1 13 1 29 0 128
LIST

exit $status
