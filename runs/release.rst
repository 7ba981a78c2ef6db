Release 1.0 runs of 12-24
=========================

These runs made the release layout of the top and judged both levels for
release 1.0. Times are UTC. The RTL is that of 2a1f879 in every run.

One tap cell across the levels
------------------------------

Before
~~~~~~

The whole sign-off of run Z (12-24 13:31-14:09) left one item open, lvs
wells: ``1352 n-wells reach no tap (fill every row)``, all inside the eight
tiles (8 x 169 n-well strips, one per pair of the tile's 337 rows). It stood
in the pending list as a fault of the sign-off command (a ``tool:`` row), with
the tile's own whole run, which passes wells on the same tile GDS, standing
in.

Cause
~~~~~

The two levels placed different tap cells: the tile's rows
``TAPCELL_ASAP7_75t_R`` (flow/pfe_tile/floorplan.tcl) and the top's
``TAPCELL_ASAP7_75t_L`` (``TOP_TAP_CELL`` in flow/pfe_top.mk). Nothing in the
plan or the run records gave a reason for the difference. The two cells are
of the same class (CORE WELLTAP) and footprint (0.108 x 0.27 um); their LEF
macros differ only in their name and threshold layers (``RVTN``/``RVTP``
against ``LVTN``/``LVTP``). Sign-off's wells item takes as taps the cells of
the tap masters that the judged level's database places. Inside the merged
top GDS, the tiles' taps are cells of a master that the top did not place, so
none of the tiles' n-wells reached a tap. The fault was on the design's side,
and the row's ``tool:`` reason named the wrong cause.

Fix
~~~

``TOP_TAP_CELL`` is ``TAPCELL_ASAP7_75t_R``, the tile's tap cell, and the top
was rebuilt from its floorplan stage (``make gds-top``, commit 47425fa, 4
threads on cores 3 to 6, 15:17-15:41). The tile and its views are unchanged.

After
~~~~~

``signoff run signoff/pfe_top.toml --only lvs -j 5 --out
build/pfe_top/signoff-lvs-R`` (15:41-15:46, on the rebuilt top):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 283 s
           note: traced to their pins, and not checked inside: pfe_tile
           note: nothing fails under the pending row pfe_top:lvs:wells in signoff 1.6d: remove the row if its fault is mended

The wells item reads ``0 n-wells reach no tap (fill every row)``, and the
pending row ``pfe_top:lvs:wells`` is removed. The rebuilt top is run Z1.

The layout against run Z
~~~~~~~~~~~~~~~~~~~~~~~~

With the master name of the taps set back to ``TAPCELL_ASAP7_75t_L``, run
Z1's final DEF (md5 e1c660ec) equals run Z's (md5 25390654) in every line but
those of 106,395 of the 214,223 filler and decap cells. Those keep their
names, places and sizes and change only their threshold flavour, from ``_L``
to ``_R``:

==============  =======
cell            count
==============  =======
DECAPx10        94,804
DECAPx6         2,904
DECAPx2         2,537
FILLER          2,451
FILLERxp5       2,045
DECAPx4         865
DECAPx1         789
==============  =======

The filler placer gives each gap the flavour of the cell on its left (as in
the tile's first fill, *Runs*, 22:58). A script that reads both DEFs
(components by row, in x order) found a tap as the nearest non-filler cell to
the left of every one of the 106,395 changed cells, and of none of the
107,828 unchanged ones. Cells, places, wires and the clock tree are those of
run Z, so the timing of run Z holds; the decap and filler flavour changes the
leakage only, which the whole sign-off below measures.

Both stores full in one step
----------------------------

The bench's ``full_stores`` run (*pfe_top testbench*, "Both stores full")
fills both bead stores in one step, 1,024 home and 1,024 halo beads, and
checks every force against the model. ``make bench-full`` (commit 47425fa,
12-24 15:45, Verilator 5.046 with assertions on): ``BENCH PASS``, the run done
at cycle 78,529 (8.5 s of simulation after a 3.5-minute build). With one
expected home force changed in a copy of the case, it failed as it must
(``BENCH FAIL: count_1024_1024: home force 499 ...``). It is part of ``make
signoff``; its result in the release commit's run is below.

Release runs
------------

Release 1.0 is commit 47425fa. Every run below is on that commit, and every
layout in them is run Z1 for the top and the tile layout of f2952e9 (final
DEF md5 16e8127c), which the commit leaves unchanged.

The release bars
~~~~~~~~~~~~~~~~

``signoff run signoff/pfe_tile.toml --release -j 5 --out
build/pfe_tile/signoff-release`` (15:50-16:11):

.. code-block:: text

   SIGNOFF PASS pfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/pfe_top.toml --release -j 5 -D
tile_report=build/pfe_tile/signoff-release/report.json --out
build/pfe_top/signoff-release`` (16:11-17:11, with the tile's release run as
its tile report):

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 3593 s
           note: the deck ran on 396 of the die's 1980 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================================  ===============  ===============
figure (release runs)              pfe_tile         pfe_top
=================================  ===============  ===============
setup slack, SS (func)             +12.2 ps         +5.3 ps
hold slack, FF (func)              +4.7 ps          +4.0 ps
shift setup, SS                    +7,765.9 ps      +180.5 ps
clock skew / port register skew    29.3 / 15.0 ps   56.0 / 22.8 ps
clock slew                         27.5 ps          33.6 ps
static drop                        0.95% (6.6 mV)   1.53% (10.7 mV)
power (workload)                   35.4 mW          433.7 mW
DRC (judged)                       0                0
die area                           12,386.8 um2     196,624.1 um2
coverage, lines / branches         99.7 / 99.5%     99.8 / 99.8%
mutants / in control               93.3 / 90.0%     93.3 / 90.0%
=================================  ===============  ===============

At a release the tile's mutant figure is that of the design's own bench
alone (the top's ``pfe_tb``, without the tile bench): 28 of 30 and 18 of 20,
survivors 0, 10, 103 and 105 in the report's notes; the tile's whole run in
``make signoff`` below, with both benches, caught 30 of 30 and 19 of 20. The
top's survivors are 9, 18, 90 and 106, as in run Z.

The top's figures equal run Z's: the leakage of the fill and decap cells
whose flavour changed does not show in sign-off's power figure (433.72 mW
both times).

``make signoff`` from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of 47425fa with an empty build folder, ``make signoff
TILE_SIGNOFF_FLAGS=--record TOP_SIGNOFF_FLAGS=--record`` (15:49-18:16, exit
0): both levels rebuilt to GDS and their views, the whole sign-off of each,
the views read back, the four-state reset checks, flat timing and the
full-stores run. Both layouts came out byte for byte as in the release runs
(final DEF md5: tile 16e8127c, top e1c660ec). runs/signoff.csv is that run's
record (written by ``signoff run --record``): the top's figures did not move,
and the tile's row moved from its run of 07:44 to the layout of f2952e9.

.. code-block:: text

   SIGNOFF PASS pfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing of pfe_top with 8 copies of pfe_tile at ss
   setup worst 5.4 ps, total 0.0 ps, 0 failing ends; hold worst 11.9 ps, 0 failing ends
   flat timing of pfe_top with 8 copies of pfe_tile at ff
   setup worst 156.4 ps, total 0.0 ps, 0 failing ends; hold worst 4.0 ps, 0 failing ends
   reset check tile: 3 runs in 1 s
   reset check top: 16 runs in 26 s
   run full_stores done at cycle 78529
   BENCH PASS
   bench-full: PASS (log build/bench_full/run.log)

The record check is not applicable in a run that records. Every views
read-back session passed, 6 at each level (func and shift at SS, TT and FF),
with port slacks equal to sign-off's (0.00 ps); the flat ports agreed with the
top's sign-off within 0.38 ps. In the top's reset check ``below_power_up_minimum``
and ``cut`` failed as they must, and every other run passed. The whole
sign-off figures are those of the release runs above: setup +12.2 / +5.3 ps,
hold +4.7 / +4.0 ps, drop 0.95 / 1.53%, power 35.4 / 433.7 mW (tile / top).

Views written
~~~~~~~~~~~~~

By the clean checkout's ``make signoff`` (md5, first 8 digits):

=========================  ========  =========================  ========
build/pfe_tile/views       md5       build/pfe_top/views        md5
=========================  ========  =========================  ========
pfe_tile.gds               cb062e0e  pfe_top.gds                ca361f76
pfe_tile.lef               95dbbd73  pfe_top.lef                06489781
pfe_tile_ss.lib            ff98dd28  pfe_top_ss.lib             d142f49e
pfe_tile_tt.lib            4d754502  pfe_top_tt.lib             b452ca9e
pfe_tile_ff.lib            5f035d75  pfe_top_ff.lib             aee4d4ae
final.v                    96022c4f  pfe_top.v                  50d66251
pfe_tile.spef              6b659b5f  pfe_top.spef               ab162ba7
pfe_tile.func.sdc          879e3a86  pfe_top.func.sdc           8ceb516f
pfe_tile.shift.sdc         35f064f2  pfe_top.shift.sdc          a9af7798
=========================  ========  =========================  ========

The routed top's picture of this build is runs/pfe_top_routed_1_0.png
(``make reports-top``).
