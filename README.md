# Elvan-PFE

Elvan-PFE is the pair-force engine of one node of a dissipative particle
dynamics (DPD) simulation chip. It loads up to 1,024 home beads from the
integration engine and up to 1,024 halo beads from the neighbor link, streams
every candidate bead through a chain of eight hardened tiles, computes the DPD
force of each matched pair once in the tiles' force pipelines, and returns one
force per home bead to the integration engine and one partial force per halo
bead to the link. It is built on the ASAP7 kit for 1.35 GHz as eight copies of
the tile `pfe_tile` and a top, `pfe_top`, with 16 SRAM macros.

![The routed top of run 14C (12-26): eight tiles in two rows around the band of bead-store and force-store SRAMs](runs/pfe_top_routed.png)

## Targets and results

Slack is at the slow corner (SS, 0.63 V, 100 C) with 25 ps of setup
uncertainty and 5% derates, hold at the fast corner (FF) with 8 ps, as
sign-off measured them on the routed layouts.

The present layout is the tile of run 14A and the top of run 14C (*Runs of
12-26*), built by the committed flow: the RTL of commit 54b4385, in which the
link receiver returns every class 1 credit exactly once and the tile holds 16
candidate slots, so that a normal step streams one candidate every 4 cycles,
with `scan_en` timed in the shift mode of both levels. Its outlines, pins, pin
orders and ports are those of release 1.1's tile and release 1.0's top
(sign-off's frozen checks).

| target (specification) | pfe_tile (run 14A) | pfe_top (run 14C) | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks | whole runs with `--record` (tile 12-26 15:10-15:41, top 15:10-15:54) |
| clk 1.35 GHz (740.7 ps), setup at SS | +14.6 ps | +10.0 ps | the same |
| hold at FF | +5.4 ps | +3.9 ps | the same |
| flat timing across both levels, SS setup / FF hold | | +9.9 / +4.0 ps | `make flat-timing` |
| scan shift at 100 MHz, setup at SS (`scan_en` and every functional path timed) | +7,506.8 ps | +114.2 ps | whole runs |
| `scan_en` into every scan flop and clock gate: setup at SS / hold at FF | +7,506.8 / +20.6 ps | +6,237.3 / +42.0 ps (the tiles' `scan_en` pins +6,575.3 / +140.0 ps) | `report_checks -from scan_en` on sign-off's databases (*Runs of 12-26*) |
| port budgets: links 400 ps, engine 300 ps, register port 2 ns | partition budgets met; port register skew 17.2 ps (limit 30.0) | port register skew 36.8 ps (limit 37.0) | whole runs |
| pairs per cycle, at least 15.0 | 15.222 (PAIRS 466,752 / CAND_CYCLES 30,663) | (same RTL and bench) | bench `+test=workload` |
| one candidate every 4 cycles in a normal step | 4.028 and 4.038 cycles a candidate, no stall | (same RTL and bench) | bench `+test=rate_normal` |
| cells: tile about 38,000, top about 25,000 of its own | 45,323 synthesized, 55,332 in the final layout (819 of them spares) | 20,572 synthesized, 33,862 placed (975 of them spares) | whole runs, `make cells-top` |
| SLVT at most 25% of cells | 1.7% | 3.0% | the flow's routed reports |
| utilization at the start: tile 64%, top 62% | **71.4% placed** (77.3% routed) | 62.4% placed (63.0% routed) | the flow's placed and routed reports |
| outline goal: tile at most 12,390 um2, top at most 196,630 um2 | 12,386.8 um2 (frozen: as release 1.1) | 196,624 um2 (frozen: as release 1.0) | whole runs |
| tile channels at most 12 um | | 10.07 um | `make reports-top` |
| floorplan: tile rows R0 and R180, SRAM pairs with the west one MY, rows a halo from each macro | | 4 + 4 tiles, 8 pairs, 0 rows and 0 cells in a halo | `make reports-top` (CI) |
| layers: tile M1 to M6, top M1 to M7 | met | met | sign-off routing check |
| static IR drop 3% per rail: tile 1%, top 2% | 0.88% | 1.58% | whole runs |
| power of the workload at TT | 36.63 mW | 443.70 mW | whole runs |
| DRC, router markers | 0, 0 | 0, 0 | whole runs, the flow's router check |
| coverage 90% lines and branches | 99.7% / 99.5% | 99.8% / 99.8% | whole runs |
| mutants: 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 18 of 20 | whole runs |

The tile's cells now fill 71.4% of its core at the start, against the
specification's 64%: the 16 slots took its synthesis from 41,743 cells
(6,879.9 um2) to 45,323 (7,643.4 um2), and the outline stays, held by the
die-area goals of both levels and the top's released abstract. The routed
tile's 77.3% is over the project's report window of 75% and stands in the
pending list. The top's port register skew is 36.8 ps at SS, 0.2 ps
inside the specification's limit of 37.0 ps (release 1.2: 18.3 ps): the engine
port's output registers are clocked late (`ie_out_valid` at 548.0 ps against
the mean of 511.2 ps). Its hold at FF is +3.9 ps. Its spares are 75 clusters,
1.94% of the area, the farthest logic cell 37.2 um from one (`make
spares-report-top`). The power of 443.70 mW is the top's own cells' 10.41 mW,
the tiles' 293.01 mW (8 x 36.63), the SRAM estimates' 80 mW and the SRAM
models' 60.27 mW; with the estimates alone the block draws 383.43 mW. The
metal-only ECO stage (`flow/eco.mk`, `eco/`, `signoff/pfe_tile_eco.toml`,
`signoff/pfe_top_eco.toml`) was made for release 1.2's layouts and runs at
commit 0264c6b; the present layout does not use it, and neither `make
signoff` nor CI runs it.

### Releases

Release 1.2 adds spare cells to
both levels (*Release 1.2 runs of 12-25*): its tile is run 12M (the tile's
files of commit 9b94f7e, unchanged since) and its top run 13G of commit
2e12f4c (the flow of 9ad5170). Release 1.1 (commit b6802e6) is the top's
layout of run 11K (*Release 1.1 runs of 12-25*) with the tile of commit
f2952e9, which release 1.0 (commit 47425fa, run Z1) has too. Every release has
the RTL of 2a1f879. The runs are recorded in `runs/`.

| target (specification) | pfe_tile, releases 1.0 and 1.1 | pfe_top, release 1.0 | pfe_top, release 1.1 | pfe_tile, release 1.2 (run 12M) | pfe_top, release 1.2 (run 13G) | run |
|---|---|---|---|---|---|---|
| sign-off, release bars | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks | release runs, 47425fa, b6802e6, 9b94f7e and 2e12f4c |
| clk 1.35 GHz (740.7 ps), setup at SS | +12.2 ps | +5.3 ps | +10.5 ps | +13.8 ps | +10.4 ps | release runs |
| hold at FF | +4.7 ps | +4.0 ps | +5.0 ps | +4.8 ps | +4.2 ps | release runs |
| cfg_clk 200 MHz; scan shift 100 MHz, setup at SS | (no cfg_clk); shift +7,765.9 ps | shift +180.5 ps | shift +163.8 ps | shift +7,741.0 ps | shift +70.5 ps | release runs |
| port budgets: links 400 ps, engine 300 ps, register port 2 ns | partition budgets met; port register skew 15.0 ps (limit 30.0) | port register skew 22.8 ps (limit 37.0) | port register skew 15.1 ps (limit 37.0) | port register skew 11.4 ps | port register skew 18.3 ps (limit 37.0) | release runs |
| pairs per cycle, at least 15.0 | | 15.222 (PAIRS 466,752 / CAND_CYCLES 30,663) | 15.222 (same RTL) | (same RTL) / 15.222 | (same RTL) / 15.222 | bench `+test=workload` |
| cells: tile about 38,000, top about 25,000 of its own | 41,743 synthesized, 48,955 placed | 20,623 synthesized, 39,422 placed | 20,623 synthesized, 35,668 placed | 41,743 synthesized, 49,369 placed (741 spares) | 20,678 synthesized, 35,199 placed (1,066 spares) | release runs |
| SLVT at most 25% of cells | 8.5% | 12.9% | 2.7% | 1.8% | 1.7% | the flow's routed reports, tile of f2952e9 and run 12M, top runs Z1, 11K and 13G |
| utilization at the start: tile 64%, top 62% | 64.1% placed (67.9% routed) | 63.1% placed (63.3% routed) | 62.6% placed (63.1% routed) | 64.1% placed, 64.9% with the spares | 62.4% placed, 62.5% with the spares (63.1% routed) | the flow's placed and routed reports |
| outline goal: tile at most 12,390 um2, top at most 196,630 um2 | 12,386.8 um2 | 196,624 um2 | 196,624 um2 (frozen check: pins, pin order, outline, ports as release 1.0) | 12,386.8 um2 (frozen: as release 1.1) | 196,624 um2 (frozen: as release 1.0) | release runs |
| tile channels at most 12 um | | 10.07 um | 10.07 um | | 10.07 um | `make reports-top` |
| layers: tile M1 to M6, top M1 to M7 | met | met (routing 6 of 6) | met (routing 6 of 6) | met | met (routing 6 of 6) | sign-off routing check |
| static IR drop 3% per rail: tile 1%, top 2% | 0.95% | 1.53% (10.7 mV) | 1.53% (10.7 mV; 1.90% in run 11H) | 0.97% | 1.53% (10.7 mV) | release runs |
| power of the workload at TT | 35.4 mW | 433.72 mW | 433.64 mW | 35.71 mW | 436.65 mW | release runs |
| DRC | 0 judged markers (36 of 140 windows) | 0 judged markers (396 of 1,980 windows) | 0 judged markers (396 of 1,980 windows) | 0 judged markers (36 of 140 windows) | 0 judged markers (396 of 1,980 windows) | sign-off drc check, on the windows it draws |
| router markers | 0 | 0 | 0 | 0 | 0 | the flow's router check |
| coverage 90% lines and branches | 99.7% / 99.5% | 99.8% / 99.8% | 99.8% / 99.8% | 99.7% / 99.5% | 99.8% / 99.8% | release runs |
| mutants: 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 by the top's bench alone (release run); 30 of 30, 19 of 20 with the tile bench (whole run) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 (the same survivors) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | release runs; tile's whole run in `make signoff` |

The top's setup at SS and hold at FF include the paths through the SRAMs,
whose timing rests on the kit's typical-only view, derated by 10% at every
corner, so those figures are estimates.

The targets of release 1.2, against release 1.1, on the final databases
(*Elvan-PFE plan*, "Release 1.2"); the tile's with its spares in magenta is
`runs/pfe_tile_routed_1_2.png`, the top's `runs/pfe_top_routed_1_2.png`:

| figure | release 1.1 | bar | release 1.2 | met | run |
|---|---|---|---|---|---|
| `signoff run --release`, both levels | PASS (tile 28, top 31) | PASS | tile PASS, 29 checks; top PASS, 31 checks | yes | tile: run 12M (9b94f7e, and again on 2e12f4c); top: run 13G (2e12f4c) |
| setup at SS: tile / top / flat | +12.2 / +10.5 / +10.5 ps | at least +9.2 / +7.5 / +7.5 ps | +13.8 / +10.4 / +10.5 ps | yes | release runs; `make flat-timing` on run 13G |
| hold at FF: tile / top / flat | +4.7 / +5.0 / +4.7 ps | at least +4.0 ps each | +4.8 / +4.2 / +4.3 ps | yes | the same |
| port register skew: tile / top | 15.0 / 15.1 ps | at most 17.0 / 17.1 ps | 11.4 / 18.3 ps | tile only: the top missed it in runs 13E (18.0 ps), 13F (19.4 ps, a tighter balance of the port registers) and 13G, below | release runs |
| spare cells | none | at least 1% of the area; reach 20 um (tile), 40 um (top) | tile 57 clusters, 1.15%, farthest 16.1 um; top 82 clusters, 2.09%, farthest 34.5 um | yes | `make spares-report-tile`, `spares-report-top` |
| spare flops in chains; scan flush | -- | all; both levels flush | tile 114 of 114, top 164 of 164; both flush | yes | `make scan-test-tile`, `scan-test-top` |
| IR drop: tile / top | 0.95% / 1.53% | within 1% / 2% | 0.97% / 1.53% | yes | release runs |
| power: tile / top | 35.43 / 433.64 mW | at most 1% over release 1.1 | 35.71 mW (+0.8%) / 436.65 mW (+0.7%) | yes | release runs |
| SLVT share: tile / top | 8.5% / 2.7% | no higher | 1.8% / 1.7% | yes | `make reports-tile`, `reports-top` |
| router markers, DRC, channels | 0, 0, 10.07 um | no worse | 0, 0 (tile 36 of 140 windows, top 396 of 1,980), 10.07 um | yes | release runs, `make reports-top` |
| the top's cell classes | setup repair 4,040, hold 3,131, electrical 7,181 | each within 2%, spares aside | setup repair 2,409, hold 2,399, electrical 7,769 (+8.2%) | no: the electrical repair's cells rose | `make cells-top`, run 13G |
| qualification change, each level | -- | SIGNOFF PASS of its own configuration | tile SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 30 checks | yes | `make metal-eco-signoff-tile` on run 12M, `metal-eco-signoff-top` on run 13G |

The top's port register skew is 18.3 ps, 1.2 ps over the bar and within the
specification's limit of 37 ps: the link transmit registers in the north
strip come 18 ps before the port registers' mean. A tighter move of port
registers between leaves at the clock tree stage (run 13F) gave 19.4 ps.
The electrical class holds the resize stage's buffers (6,718) and the clock
tree stage's (1,042); with the setup repair it counts 10,178 cells against
release 1.1's 11,221.

Sign-off's power of the block counts the SRAMs twice: it adds the
specification's estimates (80 mW: 4 mW a force store, 6 mW a bead store) to
each SRAM model's own Liberty power (60.27 mW in all). Release 1.1's 433.64
mW is the top's own cells' 9.92 mW, the tiles' 283.45 mW, the estimates' 80
mW and the models' 60.27 mW; with the estimates alone the block draws 373.37
mW. Release 1.2's 436.65 mW is the top's own cells' 10.73 mW, the tiles'
285.65 mW (8 x 35.71), the estimates' 80 mW and the models' 60.27 mW; with
the estimates alone the block draws 376.38 mW (run 13G's whole sign-off).

The targets of release 1.1, against release 1.0, on the final database
(*Elvan-PFE plan*, "Release 1.1"):

| figure | release 1.0 | bar | release 1.1 | met | run |
|---|---|---|---|---|---|
| sign-off setup, SS | +5.3 ps | at least +5.3 ps | +10.5 ps | yes | top release run, b6802e6 |
| sign-off hold, FF | +4.0 ps | at least +4.0 ps | +5.0 ps | yes | top release run, b6802e6 |
| flat timing, SS setup / FF hold | +5.4 / +4.0 ps | at least +5.4 / +4.0 ps | +10.5 / +4.7 ps | yes | `make signoff`, clean checkout of b6802e6 |
| port register skew | 22.8 ps | at most 22.8 ps | 15.1 ps | yes | top release run |
| setup-repair cells (buffers, clones, restructured) | 14,109 | at most 7,000 | 4,040 | yes | `make cells-top`, run 11K |
| hold buffers | 3,458 | at most 2,700 | 3,131 | no: four attempts missed it (best 3,083) | `make cells-top`, runs 11F, 11H, 11I, 11L |
| top cells (`make cells-top`, without taps) | 39,422 | at most about 31,600 | 35,668 | no | `make cells-top`, run 11K |
| SLVT share of the top | 12.9% | at most 5% | 2.7% | yes | `make cells-top`, run 11K |
| the top's own power (sign-off's less 8 x tile and 80 mW) | 70.3 mW | at most 63.3 mW | 70.2 mW | no: the split holds 60.3 mW of the SRAMs' Liberty power; the top's cells draw 9.92 mW (10.00 in release 1.0) | top release run |
| IR drop | 1.53% | no worse | 1.53% (VDD; VSS 1.50%) | yes | top release run |
| DRC, router markers, utilization at the start, channels | 0, 0, 63.1%, 10.07 um | no worse | 0, 0, 62.6%, 10.07 um | yes | release run, flow reports |
| other release figures | | no worse | clock pin slew 34.3 ps (33.6), shift setup +163.8 ps (+180.5) worse; the rest as good or better | no | *Release 1.1 runs of 12-25*, "The release bars" |
| `signoff run --release`, both levels | PASS | PASS | PASS (tile 28, top 31) | yes | release runs |

## Status

The present layout (*Runs of 12-26*) was built by the committed flow and
signed off whole at both levels with `--record`: SIGNOFF PASS pfe_tile, 28
passed, and SIGNOFF PASS pfe_top, 30 passed (12-26, the top on the tile's
views and its sign-off report). Flat timing, the views read back, the
four-state reset checks of both levels, the scan flushes of both levels and
the full-stores run passed (12-26 15:41-16:07: flat timing +9.9 ps setup at
SS and +4.0 ps hold at FF, views read back 6 of 6 at each level, reset checks
3 and 16 runs, scan flushes with 0 errors, the full-stores run done at cycle
65,002). The run record gives each mend with the
bench run that fails without it.

Release 1.2 puts spare cells into the base layers of both levels
(*Release 1.2 runs of 12-25*). Its tile, with 57 spare clusters, a timing
ECO on the routed database and SLVT recovery, is run 12M (the tile's files of
9b94f7e): `signoff run --release` gave SIGNOFF PASS pfe_tile, 29 passed
(12-25 15:17-15:41). Its top, with 82 spare clusters, is run 13G, built on
that tile by the committed flow (final DEF 8eb222f9):

- whole sign-off with `--record` (12-26 01:25-01:59): SIGNOFF PASS pfe_top,
  30 passed; its figures are the top's rows of runs/signoff.csv;
- `signoff run --release` on commit 2e12f4c (12-26 02:04-02:39): SIGNOFF
  PASS pfe_top, 31 passed, record included; the tile's on the same commit
  (02:14-02:32): SIGNOFF PASS pfe_tile, 29 passed;
- flat timing +10.5 ps setup at SS and +4.3 ps hold at FF, the views read
  back (6 of 6), the four-state reset check (16 runs) and the full-stores run
  (BENCH PASS);
- the qualification changes through the metal-only ECO stage: the tile's
  SIGNOFF PASS (28 passed), the top's SIGNOFF PASS (30 passed, 12-26 01:25-02:11).

The third attempt at the top found why its detailed route kept missing at
the engine port: the port buffers and the inverters behind the output
registers were left out of their strip's region, and the placer put them at
the strip's ends, so each output bit crossed the strip twice more. Held in
the strip, the global routes' overflow fell from 1,236 to 755 tracks and the
route from about 20 minutes to one. `make signoff` from a clean checkout of
2e12f4c (12-26 02:44-04:06, empty build folder and HOME) exited 0: SIGNOFF
PASS pfe_tile, 29 passed, and SIGNOFF PASS pfe_top, 31 passed (record included), with the views
read back, flat timing, the reset checks and the full-stores run; it rebuilt
both final DEFs byte for byte (top 8eb222f9, tile c102bde4). Open: the top's
port register skew (18.3 ps, bar 17.1 ps) and the electrical repair's cells
(+8.2%). The release notes list these and the known weaknesses.

Release 1.1 is commit b6802e6 (*Release 1.1 runs of 12-25*): a new
implementation of the top from its placement on, for area and power, with
release 1.0's RTL, tile, constraints, outline, pins and pin order. Its top is
run 11K: the layout of release 1.1's first build (run 11H, commit a89bd68,
signed off on 12-25 with a static drop of 1.90%) with 31 via stacks that the
power grid lacked under the force banks, added in the recovery stage, and the
scan enable's tree kept there.

- `signoff run --release` on b6802e6: SIGNOFF PASS pfe_tile, 28 passed
  (12-25 06:15-06:40); SIGNOFF PASS pfe_top, 31 passed, record included
  (06:46-07:53).
- `make signoff` from a clean checkout of b6802e6 (12-25 06:13-08:12, with
  `--record` on both levels): SIGNOFF PASS pfe_tile, 27 passed, and SIGNOFF
  PASS pfe_top, 30 passed; the views read back (12 of 12), flat timing (+10.5
  ps setup at SS, +4.7 ps hold at FF), the four-state reset checks and the
  full-stores run (BENCH PASS) all passed (exit 0); both layouts came out byte
  for byte as in the worktree build (top final DEF 848b1c9b, tile 16e8127c).
  runs/signoff.csv is that run's record.
- Met against release 1.0: setup, hold, flat timing, port register skew,
  setup-repair cells (4,040 against 14,109; bar 7,000), SLVT (2.7% against
  12.9%; bar 5%), the static drop (1.53%, as release 1.0; 1.90% in the first
  build), cell area (-5.3%), DRC, router markers, the frozen abstract. Open:
  hold buffers (3,131; bar 2,700, four attempts), the top's cells (35,668; bar
  about 31,600), the plan's power bar (it counts the SRAMs' own 60.3 mW),
  clock pin slew and shift setup (worse, within their limits). The release
  notes list these and the known weaknesses.

Release 1.1's first build (commit a89bd68, run 11H) was signed off the same
way on 12-25 (tile 28 and top 31 checks in the release runs; *Release 1.1 runs
of 12-25*, "Release runs").

Release 1.0 (commit 47425fa) was signed off on both levels the same way
(*Release 1.0 runs of 12-24*). One row stands in `signoff/pending`, for the
early run only (its tap rule counts the empty rows in the tile channels); the
whole and release runs do not count it. A row whose reason starts with
`tool:` would mark a fault of the sign-off command, with the smallest check of
the project's own standing in; there is none now. What the row means for the
chip is in *Elvan-PFE integration notes*, "Open items", and each release's
contents and known weaknesses in *Elvan-PFE release notes*.

## Release 1.0

Release 1.0 stays buildable from its commit: `git worktree add ../elvan-pfe-1.0
47425fa`, then `make signoff` in that folder, rebuilds both levels and signs
them off as released (top final DEF md5 e1c660ec, tile 16e8127c; *Release 1.0
runs of 12-24*). `make placement-release-1.0` rebuilds it only as far as its
global placement, in `build/release-1.0`, for the top's frozen check and the
released pins. That rebuild reads release 1.0's own tile views, those of the
tile of release 1.1 rebuilt in `build/release-1.1/build/pfe_tile/views`, which
has the same layout, and no longer the tile views of the same build. The make
output names them with the md5 of their LEF and SS Liberty.

## Release 1.1

Release 1.1 builds the same way from its commit: `git worktree add
../elvan-pfe-1.1 b6802e6`, then `make signoff` in that folder (top final DEF
md5 848b1c9b, tile 16e8127c; *Release 1.1 runs of 12-25*). `make
placement-release-1.1` rebuilds its tile only as far as its placement, in
`build/release-1.1`, for the tile's frozen check, and `make views-release-1.1`
as far as its views. The tile is built at the 6 threads of the release.

## Repeating the layout

The layout depends only on the committed files, the installed tools and the
thread counts that the makefiles fix (tile 6 threads, top 4), not on the
machine's speed or the cores it runs on: routing and the ECOs take no
wall-time limit. A route of release 1.0's global route database gave the same
DEF with and without the limit at normal speed and at half speed, and another
DEF once a limit of 1,800 s was reached (*Release 1.1 runs of 12-25*, "The
top's layout on another machine"). The tile's route keeps a limit of 1,800 s,
which it does not come near. `make reports-top` writes each stage's DEF md5
and slack into `build/pfe_top/reports/stage_record.txt`, to compare a rebuild
with the release's record stage by stage. The present layout's top is the
final DEF c3187b40 (run 14C), with the GDS b85fd415 of the project's build, and
its tile the final DEF ad67e05f (run 14A), GDS 5aae8d33. Release 1.2's top is the final DEF
8eb222f9 (run 13G), and its tile the final DEF c102bde4 (run 12M); the GDS of
the top that `make gds-top` wrote from it in the project's build has md5
7ff42734. Release 1.1's released GDS of the top is the one that `make
signoff` wrote from the final DEF 848b1c9b (run 11K), in the clean-checkout
run with md5 f7268bec. A GDS holds the time at which
it was written in its library and cell headers (the BGNLIB and BGNSTR
records), so a rebuild's GDS differs from it there and nowhere else: the
worktree build of run 11K differed in those 230 records alone.

## Documents

The specification is the plan (*Elvan-PFE plan*: design, floorplan and
clocking) and the interface (*Elvan-PFE interface*: ports, records, flits and
registers), both in `doc/`. Beside them stand the integration notes for the
chip team, the release notes, the design review's findings (*Elvan-PFE
design review*) and the test or run that covers each (*Elvan-PFE review
table*). The testbench is described in *pfe_top testbench* (in `tb/`).

## Running it

The landing checks, which CI runs on a clean checkout through `.ci/run`:

    make ci

It runs the reference model's self-test, the pipe and tile unit checks, the
flow's own checks on bad inputs, sign-off's function checks of both levels
(lock, design, bench, coverage, mutants), and both levels' flows at full size
through routing, with early sign-off, equivalence, the scan flush and the
four-state reset check of each routed netlist; the top's flow is built on the tile that the same run builds. Its steps run in three lanes
side by side, and it ends with `ci: N passed, M failed`.

    make signoff

rebuilds both levels from a clean build to GDS and the hand-off views (GDS,
LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) and runs the whole
sign-off of each, the tile first. After each level's sign-off it reads that
level's views back in a fresh timing session and compares their port slacks
with sign-off's, runs the four-state reset check, and, for the top, times both
levels flat. It ends with `make bench-full`, the testbench's run with both
bead stores full in one step (1,024 home and 1,024 halo beads), which
sign-off's bench leaves out for its length. `tests/models/run_edge_check.sh`
runs the SRAM models' check that no pin moves at the macro's falling clock
edge, on the design from a random start state (quiet) and on a copy with one
SRAM's clock inverted (it must fire). `make views-tile` and `make views-top` write
the views alone, and `make help` lists the other targets. `build/` holds every
result; on a development machine it is a link to a folder outside the
repository, never committed.

## Tools

The project needs the `signoff` command, which holds the sign-off checks
(configured in `signoff/`); only its SIGNOFF PASS verdict signs a level off.
It also needs the synthesis, place-and-route, simulation and equivalence
tools that *Tools* (in `tools/`) lists with their versions and the step each
runs, Verilator, OpenROAD, KLayout and Python 3 with pytest (installed by
`.ci/run`). Every file that names those four tools stands in `tools/`.
