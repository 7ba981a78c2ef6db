# Elvan-PFE

Elvan-PFE is the pair-force engine of one node of a dissipative particle
dynamics (DPD) simulation chip. It loads up to 1,024 home beads from the
integration engine and up to 1,024 halo beads from the neighbor link, streams
every candidate bead through a chain of eight hardened tiles, computes each
matched pair's DPD force once in the tiles' force pipelines, and returns one
force per home bead to the integration engine and one partial force per halo
bead to the link. It is built on the ASAP7 kit for 1.35 GHz: eight copies of
`pfe_tile` and a top, `pfe_top`, with 16 SRAM macros.

![The placed top: eight tiles around the band of bead-store and force-store SRAMs](runs/pfe_top_placed.png)

The specification is in `doc/plan.rst` (design, floorplan and clocking) and
`doc/interface.rst` (ports, records, flits and registers). `doc/integration.rst`
has the notes for the chip team, and `doc/design_review.rst` and
`doc/review.rst` the review findings with the test or run that covers each.

## Targets and results

Figures name the run that made them; commit hashes are of this repository.
Slack is in ps at the slow corner (SS, 0.63 V, 100 C) with 25 ps of setup
uncertainty and 5% derates, hold at the fast corner (FF) with 8 ps.

| target (specification) | tile | top | run |
|---|---|---|---|
| clk 1.35 GHz (740.7 ps), setup at SS | +13.1 ps | placed +44.1 ps (ideal clock); routed -19.3 ps, open | tile: whole sign-off, 2a1f879; top: `runs/pfe_top_placement.rst` run I, `runs/pfe_top_route.rst` run G, `signoff/pending` |
| hold at FF | +6.1 ps | routed -1.7 ps (two ends), open | as above |
| whole sign-off | SIGNOFF PASS, 26 checks | not passed: a run without drc leaves the items of `signoff/pending`; drc of the top not run to its end | `runs/pfe_tile_signoff.rst`, `runs/pfe_top_signoff.rst` |
| pairs per cycle, at least 15.0 | 15.222 (PAIRS 466,752 / CAND_CYCLES 30,663) | | bench run `+test=workload`, sign-off bench check, 14779a7 |
| cells: tile about 38,000, top about 25,000 of its own | 41,743 (two pipelines; one would give 26,270) | 21,173 (synthesized), 35,189 placed with scan, buffers and taps | `runs/cell_counts.rst`, `runs/pfe_top_placement.rst` |
| SLVT at most 25% of cells | 9.6% routed | 8.1% placed, 13.3% routed | `runs/pfe_tile_routing.rst`, `runs/pfe_top_placement.rst` |
| utilization at the start: tile 64%, top 62% | 64.0% placed, 67.8% routed | 62.9% placed | same |
| tile channels at most 12 um | | 10.07 um | `runs/pfe_top_placement.rst` |
| layers: tile M1 to M6, top to M7 | M2 to M6, corridors on M6 free | M2 to M7 | flow settings, sign-off routing check (tile) |
| static IR drop: tile 1%, top 2% of the 3% per rail | 0.94% | 2.72%, open | tile whole sign-off; top sign-off without drc, `runs/pfe_top_signoff.rst` |
| coverage 90% lines and branches | 99.7% / 99.5% | passed | tile whole sign-off; top `--only coverage` |
| mutants: 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 | `tb/README.rst` "Mutants" |


## Status

The specification, the reference model, the RTL at full size, the testbench
and both levels' flows exist, and the tile is signed off: a whole `signoff run`
of `pfe_tile` gives SIGNOFF PASS. The top is placed within the timing goal and
routed, but not signed off; its open items, each with its figure and cause,
are in `signoff/pending`. Short records of the runs that decided something are
in `runs/` (`runs/runs.rst` has the table of runs), with pictures of the placed
and routed levels.

One open item is the sign-off command's own: its placement check of the top
gives no verdict (a range error inside OpenROAD's check_placement on the top's
rows, which stop at the tiles), so it stands as a `tool:` row in
`signoff/pending`, and the flow's own `check_placement -verbose`, which passes
at every stage of the top, stands in for it. The mutant check's simulator also
misread one variable part-select of the match stage as the check writes it;
that line is now a decoded write of the same hardware, with a comment saying
why.

The design is not signed off as a whole until a whole run of the top also
gives SIGNOFF PASS.


## Running it

The landing checks, which CI runs on a clean checkout through `.ci/run`:

    make ci

This runs the reference model's self-test, the pipe and tile unit checks,
sign-off's function checks of both levels (lock, design, bench, mutants), and
both levels' implementation flows at full size as far as they reach, with
early sign-off and equivalence at each level. It prints one line per step and
closes with `ci: N passed, M failed`. Other targets are listed by `make help`;
`make signoff` rebuilds both levels from a clean build and runs the whole
sign-off.

`build/` holds every result. On a development machine we keep it as a link to
a folder under `/var/cache`, made by hand and never committed.

## Tools

The project needs the `signoff` command (the sign-off checks, configured in
`signoff/`), the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` lists with their versions and the step each runs,
Verilator, OpenROAD and KLayout (pictures and GDS), and Python 3 with pytest
(installed by `.ci/run`). Everything that names those four tools stands in
`tools/`.

Items that are not met yet stand in `signoff/pending` and `tb/pending`, each
with its figure and reason.
