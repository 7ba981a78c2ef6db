# Elvan-PFE

Elvan-PFE is the pair-force engine of one node of a dissipative particle
dynamics (DPD) simulation chip. It loads up to 1,024 home beads from the
integration engine and up to 1,024 halo beads from the neighbor link, streams
every candidate bead through a chain of eight hardened tiles, computes the DPD
force of each matched pair once in the tiles' force pipelines, and returns one
force per home bead to the integration engine and one partial force per halo
bead to the link. It is built on the ASAP7 kit for 1.35 GHz as eight copies of
the tile `pfe_tile` and a top, `pfe_top`, with 16 SRAM macros.

![The routed top (run Z): eight tiles in two rows around the band of bead-store and force-store SRAMs](runs/pfe_top_routed.png)

## Targets and results

Slack is at the slow corner (SS, 0.63 V, 100 C) with 25 ps of setup
uncertainty and 5% derates, hold at the fast corner (FF) with 8 ps, as
sign-off measured them on the routed layouts. The tile's figures come from its
whole sign-off of 12-24 10:09 on its layout of 09:41, and the top's from run
Z, its layout of 12-24 12:49 built on those tile views, and from the whole
sign-off of run Z. The tile's layout is that of commit f2952e9 and the top's
that of commit 63801e7, and both levels have the RTL of 2a1f879. The runs are recorded
in `runs/`.

| target (specification) | pfe_tile | pfe_top | run |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS, 28 checks | SIGNOFF OPEN, 28 passed; open: lvs (tool: row) | tile 10:09, top run Z |
| clk 1.35 GHz (740.7 ps), setup at SS | +12.2 ps | +5.3 ps | tile 10:09, top run Z |
| hold at FF | +4.7 ps | +4.0 ps | tile 10:09, top run Z |
| cfg_clk 200 MHz; scan shift 100 MHz, setup at SS | (no cfg_clk); shift +7,765.9 ps | shift +180.5 ps | tile 10:09, top run Z |
| port budgets: links 400 ps, engine 300 ps, register port 2 ns | partition budgets met; port register skew 15.0 ps (limit 30.0) | port register skew 22.8 ps (limit 37.0) | tile 10:09, top run Z |
| pairs per cycle, at least 15.0 | | 15.222 (PAIRS 466,752 / CAND_CYCLES 30,663) | bench `+test=workload` |
| cells: tile about 38,000, top about 25,000 of its own | 41,743 synthesized, 48,955 placed | 20,623 synthesized, 39,422 placed | tile 10:09, top run Z |
| SLVT at most 25% of cells | 8.5% | 12.9% | the flow's routed reports, tile of 09:41, top run Z |
| utilization at the start: tile 64%, top 62% | 64.1% placed (67.9% routed) | 63.1% placed (63.3% routed) | the flow's placed and routed reports, tile of 09:41, top run Z |
| outline goal: tile at most 12,390 um2, top at most 196,630 um2 | 12,386.8 um2 | 196,624 um2 | tile 10:09, top run Z |
| tile channels at most 12 um | | 10.07 um | top run Z, `make reports-top` |
| layers: tile M1 to M6, top M1 to M7 | met | met (routing 6 of 6) | sign-off routing check |
| static IR drop 3% per rail: tile 1%, top 2% | 0.95% | 1.53% (10.7 mV) | tile 10:09, top run Z |
| DRC | 0 judged markers (36 of 140 windows) | 0 judged markers | sign-off drc check, on the windows it draws |
| router markers | 0 | 0 | the flow's router check, tile of 09:41, top run Z |
| coverage 90% lines and branches | 99.7% / 99.5% | 99.8% / 99.8% | tile 10:09, top run Z |
| mutants: 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 28 of 30, 18 of 20 | tile 10:09, top run Z |

## Status

The tile is signed off: its whole sign-off gives SIGNOFF PASS. The top's
status is that of the whole sign-off of run Z (12-24 13:31-14:09, commit
f596004): SIGNOFF OPEN pfe_top, 28 passed; open: lvs, whose wells item counts
the tiles' n-wells without their taps (a 'tool:' row; the tile's own whole run,
which passes that item on the same tile GDS, stands in). The top is therefore
not signed off. A level that gives anything but SIGNOFF PASS is not
signed off.

Open items stand in `signoff/pending`, each with its figure and cause. Where
the sign-off command cannot judge the design, the row's reason starts with
`tool:` and the smallest check of the project's own stands in. The lvs wells
item counts the tiles' n-wells (1,352 = 8 x 169) as reaching no tap, while
its note says that the tiles are not checked inside; the tile's own sign-off,
which passes wells on the same tile GDS, stands in. What each open item means
for the chip is in *Elvan-PFE integration notes*, "Open items", and the
release's contents and known weaknesses in *Elvan-PFE release 1.0*.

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
four-state reset check of each routed netlist. Its steps run in three lanes
side by side, and it ends with `ci: N passed, M failed`.

    make signoff

rebuilds both levels from a clean build to GDS and the hand-off views (GDS,
LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) and runs the whole
sign-off of each, the tile first. After each level's sign-off it reads that
level's views back in a fresh timing session and compares their port slacks
with sign-off's, runs the four-state reset check, and, for the top, times both
levels flat. `make views-tile` and `make views-top` write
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
