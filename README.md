# Elvan-PFE

Elvan-PFE is the pair-force engine of one node of a dissipative particle
dynamics (DPD) simulation chip. It loads up to 1,024 home beads from the
integration engine and up to 1,024 halo beads from the neighbor link, streams
every candidate bead through a chain of eight hardened tiles, computes each
matched pair's DPD force once in the tiles' force pipelines, and returns one
force per home bead to the integration engine and one partial force per halo
bead to the link. It is built on the ASAP7 kit for 1.35 GHz: eight copies of
`pfe_tile` and a top, `pfe_top`, with 16 SRAM macros.

![The routed top (run P): eight tiles in two rows around the band of bead-store and force-store SRAMs; the top's M7 buses run over tiles 2, 5 and 4](runs/pfe_top_routed.png)

The specification is the plan (*Elvan-PFE plan*: design, floorplan and
clocking) and the interface (*Elvan-PFE interface*: ports, records, flits and
registers), both in `doc/`, with the integration notes for the chip team
(*Elvan-PFE integration notes*), the design review's findings (*Elvan-PFE
design review*) and the test or run that covers each (*Elvan-PFE review
table*).

## Targets and results

Figures name the run that made them; commit hashes are of this repository, and
the runs are recorded in `runs/`. Slack is in ps at the slow corner (SS, 0.63 V,
100 C) with 25 ps of setup uncertainty and 5% derates, hold at the fast corner
(FF) with 8 ps, both from sign-off's whole runs on the routed layouts.

| target (specification) | tile | top | run |
|---|---|---|---|
| clk 1.35 GHz (740.7 ps), setup at SS | +13.1 ps | +3.7 ps | whole sign-off: tile 12-24 07:44, top 12-24 07:49 on run T, rebuilt identical to run P (*Tile sign-off*, *Top sign-off runs*) |
| hold at FF | +6.1 ps | +5.6 ps | as above |
| whole sign-off | SIGNOFF PASS, 27 checks | SIGNOFF OPEN: 27 checks pass, 2 open on `tool:` rows | as above; open rows in `signoff/pending` |
| pairs per cycle, at least 15.0 | 15.222 (PAIRS 466,752 / CAND_CYCLES 30,663) | | bench run `+test=workload`, sign-off bench check |
| cells: tile about 38,000, top about 25,000 of its own | 41,743 synthesized (two pipelines; one would give 26,270) | 20,689 synthesized, 41,539 placed with scan, buffers and taps | *Tile cell counts for one and two force pipelines*, *Top sign-off runs* |
| SLVT at most 25% of cells | 9.6% | 22.9% | flow reports of the routed levels |
| utilization at the start: tile 64%, top 62% | 64.0% placed, 67.8% routed | 62.9% placed, 63.4% routed | *Elvan-PFE plan*, "Utilization" |
| tile channels at most 12 um | | 10.07 um | `make reports-top` |
| layers: tile M1 to M6, top to M7 | M2 to M6, corridors on M6 free | M2 to M7 | sign-off routing check |
| static IR drop: tile 1%, top 2% of the 3% per rail | 0.94% | 1.51% | whole sign-off runs |
| port register skew (sign-off, ASAP7: 5% of the period or 30 ps; 37.0 ps at the top) | 9.3 ps | 34.8 ps | whole sign-off runs |
| drc and routing markers | 0 (drc on 36 of 140 windows) | 0 (drc on 396 of 1,980 windows) | whole sign-off runs |
| coverage 90% lines and branches | 99.7% / 99.5% | 99.8% / 99.8% | whole sign-off runs |
| mutants: 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 28 of 30, 18 of 20 | *pfe_top testbench*, "Mutants" |

## Status

Both levels are built at full size from the RTL of commit 2a1f879 and have had
a whole sign-off run. The tile gives SIGNOFF PASS. The top gives SIGNOFF OPEN: 27 checks pass, and
the two that do not are open on rows of the pending list whose reason is the
sign-off command's own; the top is therefore not signed off.

Two of the top's open items are the sign-off command's own, and stand as
`tool:` rows in `signoff/pending`, each with the smallest check that stands in:

* its placement check gives no verdict on the top (a range error inside
  OpenROAD's check_placement on the top's rows, which stop at the tiles); the
  flow's own `check_placement -verbose`, which passes at every stage, stands in;
* its lvs wells item counts every n-well inside the eight tiles (1,352 = 8 x
  169 strips) as reaching no tap, while its own note says that the tiles are
  not checked inside; the tile's own whole sign-off, which passes wells on the
  same tile GDS, stands in.

The project's own checks leave two misses, also listed there: 15 router
markers at tile pins, where the tile's merged abstract covers its pin rows
(sign-off's routing check finds none), and the port paths in flat timing of
both levels, which take the mean clock arrival over the tiles' registers too
(-19.0 ps setup at SS, -21.7 ps hold at FF). Each of the project's own checks is
seen to fail on a bad input by `tests/flow_checks/run.sh`.

## Running it

The landing checks, which CI runs on a clean checkout through `.ci/run`:

    make ci

This runs the reference model's self-test, the pipe and tile unit checks, the
flow's own checks on bad inputs, sign-off's function checks of both levels
(lock, design, bench, coverage, mutants), and both levels' implementation flows
at full size through routing, with early sign-off, equivalence and the scan
flush of the routed netlists at each level. It prints one line per step and
closes with `ci: N passed, M failed`. Other targets are listed by `make help`;
`make views-tile` and `make views-top` write the hand-off views (GDS, LEF,
Liberty for SS, TT and FF, netlist, SPEF, SDC), and `make signoff` rebuilds
both levels from a clean build and runs the whole sign-off of each.

`build/` holds every result. On a development machine we keep it as a link to
a folder under `/var/cache`, made by hand and never committed.

## Tools

The project needs the `signoff` command (the sign-off checks, configured in
`signoff/`), the synthesis, place-and-route, simulation and equivalence tools
that *Tools* (in `tools/`) lists with their versions and the step each runs,
Verilator, OpenROAD and KLayout (pictures and GDS), and Python 3 with pytest
(installed by `.ci/run`). Everything that names those four tools stands in
`tools/`.

Items that are not met yet stand in `signoff/pending`, each with its figure and
reason.
