#!/usr/bin/env bash
# Feeds each of the flow's own checks a small bad input and expects it to fail with its
# message, and a good input where that is cheap. Exits 1 if any case went otherwise.
# usage: tests/flow_checks/run.sh [BUILD_FOLDER]
set -u
cd "$(dirname "$0")/../.."
root=$PWD
# the flow under test; another copy can be given to try a change to a check
flow=${FLOW_CHECKS_FLOW:-$root/flow}
out=${1:-build/flow_checks}
case $out in
  /*) ;;
  *) out=$root/$out ;;
esac
mkdir -p "$out"
rm -rf "$out/stamps" "$out/top"
start=$(date +%s)

# kit files and the layout session's command, as the flow's makefiles give them
settings=$(make -s -f tests/flow_checks/settings.mk settings ${CPUS:+CPUS=$CPUS} ${THREADS:+THREADS=$THREADS}) || {
  echo "flow-checks: the flow's settings could not be read"
  exit 1
}
eval "$settings"
export CHECKS_LEFS="$TECH_LEF $CELL_LEFS"
export CHECKS_LIBS="$LVT_SS_LIBS"
export CHECKS_CASES=$root/tests/cases/flow_checks
export CHECKS_OUT=$out
export CHECKS_FLOW=$flow
tests=$root/tests/flow_checks

passed=0
failed=0

# check_case NAME pass|fail PATTERN COMMAND...: the command must end as given, and its
# output must hold PATTERN (an extended regular expression). A case that runs past five
# minutes is stopped, and fails on its missing message.
check_case() {
  local name=$1 outcome=$2 pattern=$3
  shift 3
  local log=$out/$name.log
  timeout 300 "$@" > "$log" 2>&1
  local status=$?
  local verdict=""
  if [ "$outcome" = fail ] && [ $status -eq 0 ]; then
    verdict="the check passed"
  elif [ "$outcome" = pass ] && [ $status -ne 0 ]; then
    verdict="the check failed with status $status"
  elif ! grep -Eq -- "$pattern" "$log"; then
    verdict="no line matches '$pattern'"
  fi
  if [ -z "$verdict" ]; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -Em1 -- "$pattern" "$log" | cut -c1-150)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $verdict, see $log"
    tail -n 5 "$log" | sed 's/^/   | /'
  fi
}

# a case of the tile's checks on the small tile database
tile_case() {
  local name=$1 outcome=$2 pattern=$3
  CHECKS_CASE=$name check_case "$name" "$outcome" "$pattern" $LAYOUT "$tests/tile_case.tcl"
}

# small tile database
if ! $LAYOUT "$tests/tile_fixture.tcl" > "$out/tile_fixture.log" 2>&1; then
  tail -n 20 "$out/tile_fixture.log"
  echo "flow-checks: the small tile database could not be made"
  exit 1
fi

# utilization of the tile: standard cells over the core, 60% to 75%
tile_case utilization_good pass '^utilization 6[0-9]\.[0-9]%'
tile_case utilization_dense fail 'utilization [0-9.]+% lies outside 60% to 75%'
tile_case utilization_unplaced fail 'utilization: 1 cells are not placed'
tile_case utilization_dense_pending pass 'lies outside 60% to 75%, listed as tile_final_utilization in the pending list'
tile_case utilization_dense_other_pending fail 'utilization [0-9.]+% lies outside 60% to 75%'

# SLVT share of the tile's cells, at most 25%
tile_case slvt_good pass '^slvt share 0\.0%'
tile_case slvt_over fail 'SLVT share [0-9.]+% is over 25%'

# every flop a scan flop
tile_case cells_good pass '^cells 17: scan_flops 10'
tile_case cells_plain_flop fail '1 flops are not scan flops'

# register file: worst slack per port class against the stage's goal
tile_case regfile_good pass '^register file worst setup slack \(ps\): match'
tile_case regfile_slack fail 'register file slack under 1000 ps: match -?[0-9.]+ ps, operand'
tile_case regfile_pending pass 'listed as pfe_tile_test_regfile in the pending list'
tile_case regfile_no_goal fail 'register file report: no slack goal'
tile_case regfile_missing_class fail 'register file report: no cell matches u_match_stage'

# floorplan: pin sides, clock pin, M6 corridors, scan enable
tile_case floorplan_good pass '^floorplan: .* 2 M6 corridors over 33\.[0-9]% of the height, 1 chain pin pairs'
tile_case floorplan_pin_side fail 'ch_out_valid is not on M4 at the east edge near the south'
tile_case floorplan_clock_pin fail "clk lies -?[0-9.]+ um from the south edge's centre"
tile_case floorplan_corridor fail 'M6 corridors take 16\.[0-9]% of the height, not a third'
tile_case floorplan_strap fail 'VDD has an M6 strap in the corridor'
tile_case floorplan_scan_enable fail '1 scan flops or clock gates have SE off scan_en'

# scan chains: count, open links, flops off the chains, synchronizer ends
tile_case scan_good pass '^scan chains: 2 chains of 5, 5 flops, 10 of 10 scan flops'
tile_case scan_open_si fail 'bead_q\\?\[1\\?\] has an open SI'
tile_case scan_chain_count fail 'no port scan_out\[2\]'
tile_case scan_flop_off_chain fail '1 of 11 scan flops lie on no chain'
tile_case scan_synchronizer_end fail 'chain 0 ends on the synchronizer stage u_reset_sync.stage1_q'

# timing summary: negative slack not in the pending list, constraint checks
tile_case timing_good pass '^setup worst [0-9.]+ ps'
tile_case timing_setup fail 'setup slack -[0-9.]+ ps misses 0 ps'
tile_case timing_setup_pending pass 'listed as pfe_tile_test_setup in the pending list'
tile_case timing_hold fail 'hold slack [0-9.]+ ps misses 1000 ps'
tile_case timing_unconstrained fail 'check_setup is not clean'
tile_case timing_no_clock fail 'timing summary: no timed path'

# the tile's reports as the flow runs them: every check runs, and one that fails (eight
# chains asked of a database with two) fails the stage
mkdir -p "$out/tile_reports"
cp "$out/pfe_tile.odb" "$out/tile_reports/placed.odb"
check_case tile_reports fail '^reports: 1 checks failed' \
  env FLOW_DIR="$flow" FLOW_OUT="$out/tile_reports" PLATFORM_DIR="$PLATFORM_DIR" FLOW_LEFS="$CHECKS_LEFS" \
  FLOW_LIBS="$CHECKS_LIBS" FLOW_SDC="$CHECKS_CASES/pfe_tile.sdc" FLOW_STAGE=placed \
  FLOW_REPORTS="$out/tile_reports/reports" FLOW_SLACK_GOAL=-37 FLOW_HOLD_GOAL= \
  FLOW_PENDING="$out/tile_reports/pending" $LAYOUT "$flow/pfe_tile/reports.tcl"
check_case tile_reports_summary pass '^FAIL: scan chains: no port scan_out\[2\]' cat "$out/tile_reports/reports/summary.txt"

# router markers and the clock arrival across the levels, judged from files
proc_case() {
  local name=$1 outcome=$2 pattern=$3
  CHECKS_CASE=$name check_case "$name" "$outcome" "$pattern" $LAYOUT "$tests/proc_case.tcl"
}
proc_case markers_good pass '^router markers 0$'
proc_case markers_found fail '3 router markers'
proc_case markers_pending pass 'router markers listed as pfe_test_route_markers in the pending list'
proc_case markers_unparsed fail 'router markers: line not understood in .*: total markers on M5: 2'
proc_case markers_missing fail 'router markers: no report'
proc_case marker_count_good pass '^router markers 0$'
proc_case marker_count_unparsed fail 'router markers: .*markers.txt holds no count'
proc_case clock_levels_good pass '^clock levels: tile to tile 11\.9 ps, tile to top flops -4\.2 ps, tile to top SRAMs \+10\.0 ps'
proc_case clock_levels_sram fail 'clock levels over 37 ps: the top SRAMs lie \+67\.7 ps from the tiles'
proc_case clock_levels_tiles fail 'clock levels over 37 ps: the tiles lie 52\.9 ps apart'
proc_case clock_levels_no_tile fail 'clock levels: no tile arrival'
proc_case clock_levels_unparsed fail "clock levels: '' is not a time"

# The top's reports on a small top: channels, orientation of the tiles and SRAMs,
# keep-outs, utilization, SLVT share and timing when placed; markers and slack when
# routed. Each case makes its own database.
# The marker count goes where the report reads it, the folder of the stage that routes last.
# top_case NAME FIXTURE STAGE MARKERS OUTCOME PATTERN [VARIABLE=VALUE...]
sram_blocks=$CHECKS_CASES/pfe_sram_block.lef
marker_folder=$(sed -n 's|.*$env(TOP_REPORTS)/\([a-z_]*\)/markers.txt.*|\1|p' "$flow/pfe_top/report_placed.tcl" | head -n 1)
top_case() {
  local name=$1 fixture=$2 stage=$3 markers=$4 outcome=$5 pattern=$6
  shift 6
  local folder=$out/top/$name
  mkdir -p "$folder/reports/${marker_folder:-none}"
  if [ "$markers" != none ]; then
    printf '%s\n' "$markers" > "$folder/reports/${marker_folder:-none}/markers.txt"
  fi
  if ! CHECKS_CASE=$fixture CHECKS_DB=$folder/placed.odb $LAYOUT "$tests/top_fixture.tcl" > "$folder/fixture.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL top_$name: the small top could not be made, see $folder/fixture.log"
    return
  fi
  check_case "top_$name" "$outcome" "$pattern" env TOP_THREADS="${THREADS:-3}" TOP_PLATFORM_DIR="$PLATFORM_DIR" \
    TOP_TECH_LEF="$TECH_LEF" TOP_LEFS="$CELL_LEFS $CHECKS_CASES/pfe_tile_block.lef $sram_blocks" TOP_LIBS="$CHECKS_LIBS" \
    TOP_SDC="$CHECKS_CASES/pfe_top.sdc" TOP_REPORTS="$folder/reports" TOP_REPORT_STAGE=$stage \
    TOP_INPUT="$folder/placed.odb" TOP_SPEF="$CHECKS_CASES/pfe_top.spef" TOP_PENDING="$folder/pending" "$@" \
    $LAYOUT "$flow/pfe_top/report_placed.tcl"
}
top_case placed_good placed_good placed none pass '^widest tile channel 10\.000 um \(limit 12\)'
check_case top_placed_good_srams pass \
  '^SRAM orientation: 4 SRAMs, 2 facing pairs in 2 rows with channels of 4\.000 to 4\.000 um, 2 west ones MY, 2 east ones R0' \
  cat "$out/top/placed_good/reports/placed_summary.txt"
check_case top_placed_good_keep_outs pass \
  '^keep-outs: halo 2\.000 um .* 12 macros; 7 rows clear of the halos, 1 inside under hard blockages, 0 inside and open to cells; 0 of 5 cells' \
  cat "$out/top/placed_good/reports/placed_summary.txt"
top_case channel_wide channel_wide placed none fail 'MISS a tile channel is 13\.000 um wide, over 12 um'
top_case tile_missing tile_missing placed none fail 'MISS the tiles stand in 2 rows with 5 channels, not in two rows of four'
top_case utilization_low utilization_low placed none fail 'MISS utilization 35\.[0-9] % lies outside 58 % to 73 %'
top_case region_good region_good placed none pass '^region port_strip: 2 cells inside, 0 outside'
top_case region_outside region_outside placed none fail 'MISS region port_strip holds 0 cells, 2 lie outside it'
top_case slvt_over slvt_over placed none fail 'MISS SLVT share 60\.0 % is over 25 %'
top_case tile_lower_r0 tile_lower_r0 placed none fail 'MISS tile u_tile_5 in the lower row is placed R0, not R180'
top_case tile_upper_r180 tile_upper_r180 placed none fail 'MISS tile u_tile_2 in the upper row is placed R180, not R0'
top_case sram_west_r0 sram_west_r0 placed none fail \
  'MISS SRAM u_force_bank_0, the west one of its pair with u_force_bank_1, is placed R0, not MY'
top_case orientation_swapped orientation_swapped placed none pass \
  '^tile orientation: 4 of 4 tiles in the upper row R0, 4 of 4 in the lower row R180'
top_case halo_row halo_row placed none fail 'MISS 1 rows open to cells enter a macro.s halo, such as ROW_42_1 \(halo of u_bead_bank_0\)'
top_case halo_row_open halo_row_open placed none fail \
  'MISS 1 rows open to cells enter a macro.s halo, such as CHANNEL_ROW_0 \(halo of u_tile_[4-7]\)'
top_case halo_cell halo_cell placed none fail 'MISS 1 cells lie inside a macro.s halo, such as tail_buffer \(halo of u_bead_bank_[01]\)'
# the halo comes from the floorplan's tapcell command; a copy of the flow whose command
# is given none cannot be judged
rm -rf "$out/flow_no_halo"
cp -r "$flow" "$out/flow_no_halo"
sed -i 's/ -halo_width_x [^ ]*//' "$out/flow_no_halo/pfe_top/floorplan.tcl"
flow_under_test=$flow
flow=$out/flow_no_halo
top_case halo_unset placed_good placed none fail 'keep-outs: the floorplan.s tapcell command sets no -halo_width_x'
flow=$flow_under_test
top_case placed_setup placed_good placed none fail 'MISS setup slack -[0-9.]+ ps misses the placement goal of -1\.0 ps' TOP_SDC="$CHECKS_CASES/pfe_top_tight.sdc"
top_case final_good placed_good final 0 pass '^router markers 0$'
top_case final_setup placed_good final 0 fail 'MISS setup slack -[0-9.]+ ps is below 0' TOP_SDC="$CHECKS_CASES/pfe_top_tight.sdc"
top_case final_markers placed_good final 3 fail 'MISS 3 router markers'
printf 'pfe_top_route_markers   listed by the test\n' > "$out/top/final_markers_pending.txt"
top_case final_markers_pending placed_good final 3 pass 'router markers listed as pfe_top_route_markers in the pending list' \
  TOP_PENDING="$out/top/final_markers_pending.txt"
top_case final_markers_missing placed_good final none fail 'markers.txt'
top_case final_markers_unparsed placed_good final '' fail 'router markers: .*markers.txt holds no count'

# clock arrival across the levels on the small top with an SRAM, a register port flop and
# a timing view of the tile whose registers lie 25 ps after its clock pin
sram_lef=$PLATFORM_DIR/lef/fakeram_256x64.lef
sram_lib=$PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib
# clock_case NAME NETLIST TILE_VIEW OUTCOME PATTERN [VARIABLE=VALUE...]
clock_case() {
  local name=$1 netlist=$2 view=$3 outcome=$4 pattern=$5
  shift 5
  local folder=$out/top/$name
  mkdir -p "$folder"
  if ! CHECKS_CASE=$name CHECKS_DB=$folder/placed.odb CHECKS_TOP_NETLIST=$netlist CHECKS_TOP_LEF="$sram_lef" \
    CHECKS_TOP_LIBS="$sram_lib $CHECKS_CASES/pfe_tile_ss.lib" $LAYOUT "$tests/top_fixture.tcl" > "$folder/fixture.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL $name: the small top could not be made, see $folder/fixture.log"
    return
  fi
  check_case "$name" "$outcome" "$pattern" env TOP_THREADS="${THREADS:-3}" TOP_PLATFORM_DIR="$PLATFORM_DIR" \
    TOP_TECH_LEF="$TECH_LEF" TOP_LEFS="$CELL_LEFS $CHECKS_CASES/pfe_tile_block.lef $sram_lef" \
    TOP_LIBS="$CHECKS_LIBS $sram_lib $view" TOP_SDC="$CHECKS_CASES/pfe_top_clock.sdc" TOP_CORNER=ss TOP_SPEF= \
    TOP_CLOCK_REPORT="$folder/clock_levels_ss.txt" TOP_INPUT="$folder/placed.odb" TOP_LEVEL_SKEW_LIMIT=37 "$@" \
    $LAYOUT "$flow/pfe_top/clock_report.tcl"
}
clock_case clock_report_good pfe_top_clock.v "$CHECKS_CASES/pfe_tile_ss.lib" pass '^tile to top SRAMs: \+25\.0 ps'
clock_case clock_report_limit pfe_top_clock.v "$CHECKS_CASES/pfe_tile_ss.lib" fail \
  'clock levels over 10 ps: the top flops lie \+25\.0 ps from the tiles' TOP_LEVEL_SKEW_LIMIT=10
clock_case clock_report_no_sram pfe_top.v "$CHECKS_CASES/pfe_tile_ss.lib" fail 'clock latency: no arrival on 0 pins'
clock_case clock_report_no_view pfe_top_clock.v "" fail 'clock latency: no Liberty view of pfe_tile'
clock_case clock_report_port_late pfe_top_clock_late.v "$CHECKS_CASES/pfe_tile_ss.lib" fail \
  'port register .*head_q.* lies [-+][0-9.]+ ps from the mean, over 37\.0 ps'

# flat timing of a small hierarchy: two copies of the small tile under a top
flat_case() {
  local name=$1 outcome=$2 pattern=$3
  shift 3
  mkdir -p "$out/$name"
  check_case "$name" "$outcome" "$pattern" env FLAT_TECH_LEF="$TECH_LEF" FLAT_LEFS="$CELL_LEFS" FLAT_TOP=pfe_node \
    FLAT_TOP_NETLIST="$CHECKS_CASES/pfe_node.v" FLAT_TOP_SPEF="$CHECKS_CASES/pfe_node.spef" FLAT_BLOCK=pfe_tile \
    FLAT_BLOCK_NETLIST="$CHECKS_CASES/pfe_tile.v" FLAT_BLOCK_SPEF="$CHECKS_CASES/pfe_tile.spef" \
    FLAT_SDC="$CHECKS_CASES/pfe_node.sdc" FLAT_REPORTS="$out/$name" FLAT_PENDING="$out/$name/pending" \
    FLAT_SIGNOFF="$CHECKS_CASES/signoff_node" FLAT_DEF="$CHECKS_CASES/pfe_node.v" \
    PLATFORM_DIR="$PLATFORM_DIR" FLAT_LIBS="$CHECKS_LIBS" FLAT_CORNER=ss "$@" $LAYOUT "$flow/scripts/flat_timing.tcl"
}
flat_case flat_good pass '^flat timing: pfe_node with 2 copies of pfe_tile at ss'
flat_case flat_setup fail 'flat timing at ss: setup slack -[0-9.]+ ps' FLAT_SDC="$CHECKS_CASES/pfe_node_tight.sdc"
mkdir -p "$out/flat_setup_pending"
printf 'pfe_node_flat_ss_setup   listed by the test\npfe_node_flat_ss_ports   listed by the test\n' \
  > "$out/flat_setup_pending/pending"
flat_case flat_setup_pending pass '^flat timing: pfe_node' FLAT_SDC="$CHECKS_CASES/pfe_node_tight.sdc"
flat_case flat_no_copy fail 'flat timing: pfe_node holds no copy of pfe_spare' FLAT_BLOCK=pfe_spare
flat_case flat_missing_spef fail 'missing.spef' FLAT_BLOCK_SPEF="$out/missing.spef"

# The flat run's port slacks against sign-off's: a stand-in of a sign-off run that judged
# pfe_node.v, with the port slacks that the flat run gives, and copies of it 2 ps off and
# of another layout
cp -r "$CHECKS_CASES/signoff_node" "$out/signoff_node_off"
sed -i 's/\t0\.596240\t/\t0.594240\t/' "$out/signoff_node_off/timing/func/SS/sta.tsv"
cp -r "$CHECKS_CASES/signoff_node" "$out/signoff_node_other"
sed -i 's/"[0-9a-f]\{64\}"/"0000000000000000000000000000000000000000000000000000000000000000"/' "$out/signoff_node_other/report.json"
flat_case flat_ports_agree pass '^flat timing, ports: input_setup: here 596\.2[0-9] ps .* difference [-+]0\.0[0-9] ps: PASS'
flat_case flat_ports_differ fail 'port slacks differ from sign-off.s by more than 1 ps' FLAT_SIGNOFF="$out/signoff_node_off"
mkdir -p "$out/flat_ports_pending"
printf 'pfe_node_flat_ss_ports   listed by the test\n' > "$out/flat_ports_pending/pending"
flat_case flat_ports_pending pass 'input_setup: .* difference \+2\.0[0-9] ps: FAIL' FLAT_SIGNOFF="$out/signoff_node_off"
flat_case flat_signoff_other fail 'judged another layout than .*pfe_node\.v' FLAT_SIGNOFF="$out/signoff_node_other"
flat_case flat_signoff_missing fail 'no sign-off report .*missing/report\.json' FLAT_SIGNOFF="$out/missing"

# Constraints that ship with the views, from constraints with the procedure's reference: the
# arrival measured on the small tile, then the file written; a reference used in a form
# that the writer does not resolve, and figures without the clock, fail.
python3 "$root/tests/flow_checks/lumped_spef.py" "$CHECKS_CASES/pfe_tile.v" pfe_tile > "$out/pfe_tile_lumped.spef"
check_case ship_measure pass '^ship_sdc: measured ss' env SHIP_LEFS="$CHECKS_LEFS" SHIP_LIBS="$CHECKS_LIBS" \
  SHIP_NETLIST="$CHECKS_CASES/pfe_tile.v" SHIP_TOP=pfe_tile SHIP_SPEF="$out/pfe_tile_lumped.spef" \
  SHIP_SDC="$CHECKS_CASES/pfe_tile_budgets.sdc" SHIP_CORNER=ss SHIP_FIGURES="$out/arrival_ss.txt" \
  $PIN openroad -exit -no_splash -no_init -threads 1 "$flow/scripts/ship_sdc.tcl"
ship_case() {
  local name=$1 outcome=$2 pattern=$3 sdc=$4 figures=$5
  check_case "$name" "$outcome" "$pattern" env SHIP_SDC_IN="$sdc" SHIP_SDC_OUT="$out/$name.sdc" \
    SHIP_FIGURES="$figures" SHIP_LAYOUT="the small tile" tclsh "$flow/scripts/ship_sdc.tcl"
}
ship_case ship_write pass '^ship_sdc: .*ship_write\.sdc: 4 port delays against clk at ss' \
  "$CHECKS_CASES/pfe_tile_budgets.sdc" "$out/arrival_ss.txt"
sed 's/^set_output_delay {\*}\$outside -max 300/set_output_delay {*}[at_mean_arrival clk] -max 300/' \
  "$CHECKS_CASES/pfe_tile_budgets.sdc" > "$out/pfe_tile_unresolved.sdc"
ship_case ship_unresolved fail "ship_sdc: cannot resolve 'set_output_delay" "$out/pfe_tile_unresolved.sdc" "$out/arrival_ss.txt"
sed 's/^clock clk /clock cfg_clk /' "$out/arrival_ss.txt" > "$out/arrival_other_clock.txt"
ship_case ship_no_figures fail 'ship_sdc: no figures for clk' "$CHECKS_CASES/pfe_tile_budgets.sdc" "$out/arrival_other_clock.txt"

# Read-back of the small tile's views with the written constraints, against a stand-in of
# its sign-off run: agreement; a constraint naming a missing port; the reference moved by
# 5 ps; an output left without delay; parasitics that miss a net; another layout's sign-off.
views_case() {
  local name=$1 outcome=$2 pattern=$3
  shift 3
  check_case "$name" "$outcome" "$pattern" env CHECK_TOP=pfe_tile CHECK_LIBS="$CHECKS_LIBS" \
    CHECK_NETLIST="$CHECKS_CASES/pfe_tile.v" CHECK_SPEF="$out/pfe_tile_lumped.spef" CHECK_SDC="$out/ship_write.sdc" \
    CHECK_MODE=func CHECK_CORNER=ss CHECK_SIGNOFF="$CHECKS_CASES/signoff_tile" CHECK_DEF="$CHECKS_CASES/pfe_tile.v" \
    CHECK_REPORT="$out/$name.txt" "$@" $PIN sta -no_init -no_splash -threads 1 -exit "$flow/scripts/views_check.tcl"
}
views_case views_good pass '^views check: PASS'
{ cat "$out/ship_write.sdc"; echo 'set_output_delay -clock clk 0 [get_ports no_such_port]'; } > "$out/views_missing_port.sdc"
views_case views_missing_port fail 'a constraint matches nothing: get_ports no_such_port' CHECK_SDC="$out/views_missing_port.sdc"
sed 's/clk,early \([0-9.-]*\) clk,late \([0-9.-]*\)/clk,early 50.0 clk,late 50.0/' "$out/ship_write.sdc" > "$out/views_shifted.sdc"
views_case views_shifted fail 'input_setup: .* difference -[0-9]+\.[0-9]+ ps: FAIL' CHECK_SDC="$out/views_shifted.sdc"
grep -v 'set_output_delay' "$out/ship_write.sdc" > "$out/views_no_output_delay.sdc"
views_case views_unconstrained fail 'check_setup is not clean' CHECK_SDC="$out/views_no_output_delay.sdc"
views_case views_unannotated fail 'loaded nets without parasitics' CHECK_SPEF="$CHECKS_CASES/pfe_tile.spef"
views_case views_signoff_other fail 'judged another layout than' CHECK_DEF="$CHECKS_CASES/pfe_node.v"
views_case views_no_corner fail 'set pfe_corner to one of ss' CHECK_CORNER=ff

# parasitics for the views: a rules file without cut resistances
check_case extract_no_cuts fail 'extract: no cut resistance in .*pfe_tile_budgets\.sdc' env EXTRACT_LEFS="$CHECKS_LEFS" \
  EXTRACT_DEF="$out/missing.def" EXTRACT_RULES="$PLATFORM_DIR/rcx_patterns.rules" EXTRACT_RC="$CHECKS_CASES/pfe_tile_budgets.sdc" \
  EXTRACT_SPEF="$out/extract.spef" $PIN openroad -exit -no_splash -no_init -threads 1 "$flow/scripts/extract_spef.tcl"

# GDS of the small tile (stream) and of the small top (merge), and the picture
gds_libs="$PLATFORM_DIR/gds/asap7sc7p5t_28_L_220121a.gds $PLATFORM_DIR/gds/asap7sc7p5t_28_SL_220121a.gds $PLATFORM_DIR/gds/asap7sc7p5t_28_R_220121a.gds"
lyt=$PLATFORM_DIR/KLayout/asap7.lyt
stream_case() {
  local name=$1 outcome=$2 pattern=$3 lefs=$4 gds=$5
  check_case "$name" "$outcome" "$pattern" $PIN klayout -zz -r "$flow/scripts/stream_gds.py" -rd tech="$lyt" \
    -rd lefs="$lefs" -rd gds="$gds" -rd def="$out/pfe_tile.def" -rd top=pfe_tile -rd out="$out/$name.gds"
}
stream_case stream_good pass '^stream: .* 17 cell instances' "$CHECKS_LEFS" "$gds_libs"
stream_case stream_missing_layout fail 'cells have no layout' "$CHECKS_LEFS" "$PLATFORM_DIR/gds/asap7sc7p5t_28_R_220121a.gds"
stream_case stream_missing_file fail 'stream: no file .*missing.gds' "$CHECKS_LEFS" "$gds_libs $out/missing.gds"

klayout -zz -r "$tests/tile_gds.py" -rd out="$out/pfe_tile_block.gds" > "$out/tile_gds.log" 2>&1
top_def=$out/top/placed_good/placed.def
merge_case() {
  local name=$1 outcome=$2 pattern=$3 lefs=$4 gds=$5
  check_case "$name" "$outcome" "$pattern" $PIN klayout -zz -r "$flow/pfe_top/merge_gds.py" -rd tech="$lyt" \
    -rd lefs="$lefs" -rd gds="$gds" -rd black_boxes="fakeram_*" -rd def="$top_def" -rd top=pfe_top \
    -rd out="$out/$name.gds"
}
merge_case merge_good pass '^merge: .* 17 cell instances' "$CHECKS_LEFS $CHECKS_CASES/pfe_tile_block.lef $sram_blocks" \
  "$gds_libs $out/pfe_tile_block.gds"
merge_case merge_missing_lef fail 'merge: no LEF macro for pfe_tile' "$CHECKS_LEFS $sram_blocks" "$gds_libs $out/pfe_tile_block.gds"
merge_case merge_missing_layout fail 'merge: 1 cells have no layout, such as pfe_tile' \
  "$CHECKS_LEFS $CHECKS_CASES/pfe_tile_block.lef $sram_blocks" "$gds_libs"

check_case picture_good pass '^picture: 17 cells' $PIN klayout -zz -r "$flow/scripts/picture.py" \
  -rd lefs="$CHECKS_LEFS" -rd def="$out/pfe_tile.def" -rd image="$out/picture_good.png"
check_case picture_missing_lef fail 'picture: no LEF size for' $PIN klayout -zz -r "$flow/scripts/picture.py" \
  -rd lefs="$TECH_LEF" -rd def="$out/pfe_tile.def" -rd image="$out/picture_missing_lef.png"

# signal pins of a block's abstract open from the edge
check_case pin_access_good pass '^pin access PASS: 3 signal pins' python3 "$flow/scripts/check_pin_access.py" "$TECH_LEF" \
  "$CHECKS_CASES/pfe_tile_block.lef"
check_case pin_access_blocked fail '^pin access: ch_in on M4: obstruction .* lies 26 nm from its path' \
  python3 "$flow/scripts/check_pin_access.py" "$TECH_LEF" "$CHECKS_CASES/pfe_tile_block_blocked.lef"

# outline from a netlist of plain flops, and its refusal of a netlist after the scan swap
sed -e 's/SDFHx1_ASAP7_75t_L/DFFHQNx1_ASAP7_75t_L/' -e 's/, \.SE([^)]*), \.SI([^)]*)//' \
  "$CHECKS_CASES/pfe_tile.v" > "$out/pfe_tile_plain.v"
outline_case() {
  local name=$1 outcome=$2 pattern=$3 netlist=$4
  check_case "$name" "$outcome" "$pattern" env FLOW_LEFS="$CHECKS_LEFS" FLOW_LIBS="$CHECKS_LIBS" FLOW_NETLIST="$netlist" \
    FLOW_OUTLINE="$out/$name.tcl" $LAYOUT "$flow/scripts/tile_outline.tcl"
}
outline_case outline_good pass '^cells 17, flops 10' "$out/pfe_tile_plain.v"
outline_case outline_scan_netlist fail 'has no scan twin' "$CHECKS_CASES/pfe_tile.v"

# netlist copy without the scan outputs, for equivalence
drop_case() {
  local name=$1 outcome=$2 pattern=$3 module=$4 port=$5
  check_case "$name" "$outcome" "$pattern" python3 "$flow/scripts/drop_output.py" "$CHECKS_CASES/pfe_tile.v" \
    "$out/$name.v" "$module" "$port"
}
drop_case drop_good pass '^drop_output: scan_out of pfe_tile is an inner wire' pfe_tile scan_out
drop_case drop_no_port fail 'drop_output: pfe_tile has no port rst_n' pfe_tile rst_n
drop_case drop_no_module fail 'drop_output: no module pfe_spare' pfe_spare scan_out

# netlist copy without the free spare cells, for equivalence; a spare in use stops it
sed 's/^    \.Y());/    .Y(q_n));/' "$CHECKS_CASES/pfe_spares.v" > "$out/pfe_spares_in_use.v"
check_case drop_spares_good pass '^drop_spares: 4 free spare cells left out' python3 "$flow/scripts/drop_spares.py" \
  "$CHECKS_CASES/pfe_spares.v" "$out/drop_spares_good.v"
check_case drop_spares_in_use fail 'drop_spares: spare_0_nand2 is in use: its Y drives out_inv' python3 "$flow/scripts/drop_spares.py" \
  "$out/pfe_spares_in_use.v" "$out/drop_spares_in_use.v"

# stage runner: a stage with a missing input or a failing command fails
stage=$flow/scripts/run_stage.sh
check_case stage_good pass '^stage good: done in' $stage "$out/stamps/good" "$CHECKS_CASES/pfe_tile.v" "$out/stage_good_run.log" true
check_case stage_kept pass '^stage good: inputs unchanged, kept' $stage "$out/stamps/good" "$CHECKS_CASES/pfe_tile.v" "$out/stage_good_run.log" true
check_case stage_missing_input fail 'run_stage: input .*missing.v is missing' $stage "$out/stamps/missing" "$out/missing.v" "$out/stage_missing_run.log" true
check_case stage_command_fails fail '^stage bad: failed after' $stage "$out/stamps/bad" "$CHECKS_CASES/pfe_tile.v" "$out/stage_bad_run.log" false

echo "flow checks took $(( $(date +%s) - start )) s"
echo "flow-checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
