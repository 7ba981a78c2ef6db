# Elvan-PFE

Elvan-PFE is the pair-force engine of one node of a dissipative particle
dynamics (DPD) simulation chip. It loads up to 1,024 home beads from the
integration engine and up to 1,024 halo beads from the neighbor link, streams
every candidate bead through a chain of eight hardened tiles, computes the DPD
force of each matched pair once in the tiles' force pipelines, and returns one
force per home bead to the integration engine and one partial force per halo
bead to the link. It is built on the ASAP7 kit for 1.35 GHz as eight copies of
the tile `pfe_tile` and a top, `pfe_top`, with 16 SRAM macros.

![The routed top (run Z1): eight tiles in two rows around the band of bead-store and force-store SRAMs](runs/pfe_top_routed.png)

## Targets and results

Slack is at the slow corner (SS, 0.63 V, 100 C) with 25 ps of setup
uncertainty and 5% derates, hold at the fast corner (FF) with 8 ps, as
sign-off measured them on the routed layouts. The figures come from the
release runs of release 1.0, commit 47425fa (*Release 1.0 runs of 12-24*):
`signoff run --release` on the tile (12-24 15:50-16:11) and on the top
(16:11-17:11). The tile's layout is that of commit f2952e9, unchanged since,
and the top's is run Z1, built by commit 47425fa on those tile views; both
levels have the RTL of 2a1f879. The runs are recorded in `runs/`.

| target (specification) | pfe_tile | pfe_top | run |
|---|---|---|---|
| sign-off, release bars | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks | release runs, 47425fa |
| clk 1.35 GHz (740.7 ps), setup at SS | +12.2 ps | +5.3 ps | release runs, 47425fa |
| hold at FF | +4.7 ps | +4.0 ps | release runs, 47425fa |
| cfg_clk 200 MHz; scan shift 100 MHz, setup at SS | (no cfg_clk); shift +7,765.9 ps | shift +180.5 ps | release runs, 47425fa |
| port budgets: links 400 ps, engine 300 ps, register port 2 ns | partition budgets met; port register skew 15.0 ps (limit 30.0) | port register skew 22.8 ps (limit 37.0) | release runs, 47425fa |
| pairs per cycle, at least 15.0 | | 15.222 (PAIRS 466,752 / CAND_CYCLES 30,663) | bench `+test=workload` |
| cells: tile about 38,000, top about 25,000 of its own | 41,743 synthesized, 48,955 placed | 20,623 synthesized, 39,422 placed | release runs, 47425fa |
| SLVT at most 25% of cells | 8.5% | 12.9% | the flow's routed reports, tile of f2952e9, top run Z1 |
| utilization at the start: tile 64%, top 62% | 64.1% placed (67.9% routed) | 63.1% placed (63.3% routed) | the flow's placed and routed reports, tile of f2952e9, top run Z1 |
| outline goal: tile at most 12,390 um2, top at most 196,630 um2 | 12,386.8 um2 | 196,624 um2 | release runs, 47425fa |
| tile channels at most 12 um | | 10.07 um | top run Z1, `make reports-top` |
| layers: tile M1 to M6, top M1 to M7 | met | met (routing 6 of 6) | sign-off routing check |
| static IR drop 3% per rail: tile 1%, top 2% | 0.95% | 1.53% (10.7 mV) | release runs, 47425fa |
| DRC | 0 judged markers (36 of 140 windows) | 0 judged markers | sign-off drc check, on the windows it draws |
| router markers | 0 | 0 | the flow's router check, tile of f2952e9, top run Z1 |
| coverage 90% lines and branches | 99.7% / 99.5% | 99.8% / 99.8% | release runs, 47425fa |
| mutants: 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 by the top's bench alone (release run); 30 of 30, 19 of 20 with the tile bench (whole run) | 28 of 30, 18 of 20 | release runs, 47425fa; tile's whole run in `make signoff` |

## Status

Release 1.0 is commit 47425fa, and both levels are signed off on it
(*Release 1.0 runs of 12-24*, in `runs/`):

- `signoff run --release` (nothing may be open): SIGNOFF PASS pfe_tile, 28
  passed (12-24 15:50-16:11); SIGNOFF PASS pfe_top, 30 passed (16:11-17:11).
- `make signoff` from a clean checkout (15:49-18:16, exit 0): SIGNOFF PASS
  pfe_tile, 27 passed, and SIGNOFF PASS pfe_top, 29 passed (each with
  `--record`, so the record check is not applicable), the views read back,
  flat timing, the four-state reset checks and the full-stores run (BENCH
  PASS) all passed, and both layouts came out byte for byte as in the
  release runs.

The top's layout is run Z1, which places the tile's tap cell: with the top on
another tap master, sign-off's wells item had found no tap for the tiles'
n-wells. One row stands in `signoff/pending`, for the early run only (its
tap rule counts the empty rows in the tile channels); the whole and release
runs do not count it. A row whose reason starts with `tool:` would mark a
fault of the sign-off command, with the smallest check of the project's own
standing in; there is none now. What the row means for the chip is in
*Elvan-PFE integration notes*, "Open items", and the release's contents and
known weaknesses in *Elvan-PFE release 1.0*.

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
levels flat. It ends with `make bench-full`, the testbench's run with both
bead stores full in one step (1,024 home and 1,024 halo beads), which
sign-off's bench leaves out for its length. `make views-tile` and `make views-top` write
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
