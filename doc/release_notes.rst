Elvan-PFE release notes
=======================

After release 1.2
-----------------

The layout of 12-26 (*Runs of 12-26*) changes the function in three places
and lays out both levels again: the tile of run 14A and the top of run 14C,
from the RTL of commit 54b4385. It is not a release. Each level's outline,
pins, pin order and ports stay as released (sign-off's frozen checks).

What changed
~~~~~~~~~~~~

* The link receiver returns exactly one class 1 credit for every entry that
  it frees. A reserved flit dropped in the cycle in which a remote force's
  move was counted lost a credit, so a peer could run out of credits and stop
  sending forces until a link reset. A remote force that waited in the
  ``ie_out`` register across a link reset returned a ninth credit after it.
* The tile holds 16 candidate slots (8 before), so that a normal step streams
  one candidate every 4 cycles (4.6 to 5.4 before). The tile's synthesis grew
  from 41,743 to 45,323 cells, and its cells fill 71.4% of the same outline at
  the start (64% before).
* The shift mode of both levels times ``scan_en`` against the test clock
  with the scan ports' budget, and the timing models of both levels carry its
  arcs (*Elvan-PFE integration notes*, "Timing models of the top").
* The top's floorplan check in CI holds the tiles' and SRAMs' orientations
  and the macros' keep-outs.

What the chip sees
~~~~~~~~~~~~~~~~~~

* New base layers at both levels, with the released outlines, pins, pin
  orders and supply pins, and new timing models, netlists, parasitics and
  GDS. The tile's models have ``scan_en`` arcs (hold about 137 to 183 ps at
  SS, from the tile's clock pin); a chip holds ``scan_en`` at 0 in its
  functional mode.
* The block's figures: power 443.70 mW at TT in sign-off's split (release 1.2:
  436.65 mW; 383.43 mW with the SRAMs' estimates alone), static drop 1.58%,
  setup +10.0 ps at SS and hold +3.9 ps at FF (flat: +9.9 / +4.0 ps), and port
  register skew 36.8 ps (README).
* The metal-only ECO stage and its qualification changes were made for
  release 1.2's layouts and run at commit 0264c6b; the layout of 12-26 does
  not use them.

Known weaknesses
~~~~~~~~~~~~~~~~

* The tile starts placement at 71.4% and routes at 77.3%, over the project's
  report window of 75% (pending row ``pfe_tile_final_utilization``); its
  outline is held by the released abstract.
* The top's port register skew is 36.8 ps at SS, 0.2 ps inside the limit of
  37.0 ps (release 1.2: 18.3 ps): the engine port's output registers are
  clocked late. Its hold at FF is +3.9 ps (release 1.2: +4.2 ps).
* The bench's twelve runs take about 38 s on a quiet core by estimate, and
  took 46.8 s on a busy one, against the bench's budget of 40 s.
* The rate_normal run allows 12 cycles for the merge and the force-store
  write beyond the plan's slot life, a figure that the documents do not give.

Release 1.2
-----------

Release 1.2 puts clusters of spare cells into the base layers of both levels
and adds a metal-only ECO stage that uses them (*Elvan-PFE plan*, "Release
1.2"). The function does not change: the RTL (2a1f879), the testbench, the
constraints and budgets, and each level's outline, pins, pin order and ports
are release 1.1's. The runs are recorded in *Release 1.2 runs of 12-25*.
Release 1.2 is commit 2e12f4c: its tile is run 12M (the tile's files
unchanged since 9b94f7e) and its top run 13G (the top's flow of 9ad5170).
Both levels' release runs were made on it, and the commit after it holds
their records. The chip takes 2e12f4c's views.

What changed
~~~~~~~~~~~~

* Spares in both levels: 57 clusters in the tile (741 cells, 96.4 um2, 1.15%
  of the other standard cells' area) and 82 in the top (1,066 cells, 139.5
  um2, 2.09%), inserted after the placed stage on free sites, the spare flops
  in the scan chains (``make spares-report-tile``, ``spares-report-top``).
  The top's clusters stay out of the engine port's force strip, and three lie
  near every cell of the register block and its port.
* The tile's flow: a timing ECO on the routed database (setup on the
  extracted wires, then SLVT back to LVT where the paths allow; the SLVT share
  fell from 8.5% to 1.8%), and scan chains that end on no flop whose output
  reaches a port.
* The top's flow:

  - the port strips now hold the buffers and inverters between an output
    register and its pin, and the port buffers: left out, they lay at the
    strips' two ends, and each bit of the engine port's output crossed the
    force strip twice more. The global routes' overflow fell from 1,236 to
    755 tracks and the detailed route from about 20 minutes to one;
  - the spare flops are off the clock while the logic's tree is built, and
    then get trees of their own, balanced to the registers' mean arrival at
    the clock tree and again on the global routes;
  - the timing ECO repairs the libraries' limits with the scan enable free,
    and the recovery keeps 10 ps of hold on the spare flops' scan paths;
  - the top's flow reads the tile views of the same build again; from
    commit 5198493 to 26d312d, while the top's spares were open, it read
    release 1.1's tile and rebuilt release 1.1's top.
* The routed levels' equivalence leaves the free spare cells out
  (``flow/scripts/drop_spares.py``): they are not in the synthesized netlist,
  and with ``scan_en`` at 0 nothing reads them.
* Frozen checks: the tile against release 1.1's tile, the top against release
  1.0's placement rebuilt on release 1.0's own tile views.
* The metal-only ECO stage (eco/, ``make metal-eco-tile`` and
  ``metal-eco-top``), with its own sign-off configurations
  (``signoff/pfe_tile_eco.toml``, ``signoff/pfe_top_eco.toml``), qualified at
  both levels. Its fit gives a new register a spare flop of its own clock.
* The SRAM models' check that no pin moves at the macro's falling clock edge
  leaves time 0 out, where a random start state gives every pin its first
  value (``tests/models/run_edge_check.sh``).

What the chip sees
~~~~~~~~~~~~~~~~~~

* New base layers at both levels (every mask once, for the spares), with the
  same outlines, pins, pin orders and supply pins (sign-off's frozen checks:
  the tile 4 of 4 against release 1.1's tile, the top 4 of 4 against release
  1.0's placement), and new timing models, netlists, parasitics and GDS. The
  tile's mean clock arrival at SS is 226.3 ps (release 1.1: 227.9 ps).
* The block's figures: power 436.65 mW at TT in sign-off's split (release
  1.1: 433.64 mW; 376.38 mW with the SRAMs' estimates alone, README), static
  drop 1.53%, setup +10.4 ps at SS and hold +4.2 ps at FF (flat: +10.5 and
  +4.3 ps), and the tiles' registers 14.4 ps after the top's flops at FF
  (``make reports-top``). The abstract and pins are release 1.0's.
* A late change of function can now be made on metal and via masks alone
  (*Elvan-PFE integration notes*, "Spare cells and metal-only ECOs").

What was not changed
~~~~~~~~~~~~~~~~~~~~

The RTL and the testbench, the constraints and budgets, the clocks and modes,
the outlines, pins, pin orders and supply pins, the power grids and the
floorplan's sizes. Release 1.1 stays buildable from its commit (README,
"Release 1.1"), and so does release 1.0.

Verdicts
~~~~~~~~

=========  ===================================  ==============================
level      run                                  verdict
=========  ===================================  ==============================
pfe_tile   ``signoff run --release`` on run     SIGNOFF PASS, 29 passed,
           12M, 12-25 15:17-15:41               record included
pfe_tile   ``signoff run --release`` on         SIGNOFF PASS, 29 passed,
           2e12f4c, 12-26 02:14-02:32           record included
pfe_tile   the tile's qualification change      SIGNOFF PASS, 28 passed
           through the metal-only ECO stage
           (``signoff/pfe_tile_eco.toml``)
pfe_top    whole sign-off with ``--record`` on  SIGNOFF PASS, 30 passed
           run 13G, 12-26 01:25-01:59
pfe_top    ``signoff run --release`` on run     SIGNOFF PASS, 31 passed,
           13G, 12-26 02:04-02:39               record included
pfe_top    the top's qualification change       SIGNOFF PASS, 30 passed
           through the metal-only ECO stage
           (``signoff/pfe_top_eco.toml``),
           12-26 01:25-02:11
=========  ===================================  ==============================

``make signoff`` from a clean checkout of 2e12f4c (12-26 02:44-04:06) exited 0:
SIGNOFF PASS pfe_tile (29 passed) and pfe_top (31 passed, record included), with the views read
back, flat timing, the reset checks and the full-stores run; both final DEFs
came out byte for byte as in the project's build.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Met: setup (tile +13.8, top +10.4, flat +10.5 ps; bars +9.2 and +7.5 ps),
hold (+4.8, +4.2 and +4.3 ps; bar +4.0 ps), the tile's port register skew
(11.4 ps, bar 17.0), the spares (tile 57 clusters, 1.15% of the area, every
logic cell within 16.1 um of a whole cluster; top 82 clusters, 2.09%, within
34.5 um; bars 1%, 20 and 40 um), every spare flop in a chain and both scan
flushes, drop (0.97% and 1.53%; 1% and 2%), power (35.71 mW, +0.8%, and
436.65 mW, +0.7%; 1%), SLVT (1.8% and 1.7%), router markers 0, DRC 0 judged
markers, channels 10.07 um, and both qualification changes' SIGNOFF PASS.
Missed:

* The top's port register skew: 18.3 ps against the bar of 17.1 ps (the
  specification's limit is 37 ps). The link transmit registers in the north
  strip come 18 ps before the port registers' mean. Run 13E gave 18.0 ps;
  moving port registers between leaves against the port registers' own mean
  with a tolerance of 10 ps (run 13F) gave 19.4 ps.
* The top's cell classes: setup repair 2,409 (release 1.1: 4,040) and hold
  buffers 2,399 (3,131) are within the bar, but the electrical repair's cells
  rose to 7,769 (7,181), by 8.2% against the bar of 2%. Together with the setup
  repair the two classes count 10,178 cells against 11,221.

Power. Sign-off's power of the block adds the specification's estimates of
the SRAMs (80 mW: 4 mW a force store and 6 mW a bead store) to each SRAM
model's own Liberty power (60.27 mW in all), so it counts the SRAMs twice.
Release 1.2's 436.65 mW splits into the top's own cells 10.73 mW, the eight
tiles 285.65 mW, the estimates 80 mW and the models' 60.27 mW; with the
estimates alone the block draws 376.38 mW (release 1.1: 373.37 mW).

Known weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The metal-only ECO stage finds a change's difference by random patterns and
  makes it safe by a proof of the placed patch. Its own timing look is an
  estimate: on the top's qualification change it read +284.8 ps at the new
  register where sign-off read +8.1 ps (and +239.5 ps against -39.7 ps on
  run 13E), since the patch reads a net at the end of a long chain of
  buffers. A change is judged only by its sign-off.
* The tile's change's own test runs in the tile bench, which sign-off runs
  only inside coverage and mutants, and in ``make metal-eco-tile-test``.
* The tile's timing ECO reads its constraints again before it reports, since
  the repair leaves its aims in the session (+1.5 ps there against +14.3 ps
  fresh); its hold repair is off for the same reason, and hold rests on the
  global route stage's repair (+4.8 ps at sign-off, 0.8 ps over the bar).
* The tile's drop, 0.97%, is 0.03% under its share of 1%.
* The top's placed report misses its own goal on an estimate that learned its
  wire model only in the report's session (the pending row
  ``pfe_top_placed_setup``); the placement's timing stage repaired on
  another estimate, which timed some nets without their wires.
* The top's hold at sign-off is +4.2 ps, 0.2 ps over the release bar, and its
  port register skew (18.3 ps) misses the release bar of 17.1 ps.
* The top's electrical repair adds 7,769 cells (release 1.1: 7,181), 8% more.

Release 1.1
-----------

Release 1.1 is a new implementation of ``pfe_top`` from its placement on, for
area and power, at the same function, constraints and targets as release 1.0.
The RTL (2a1f879), the testbench, the constraints, the tile's layout and views
(tile final DEF md5 16e8127c) and the top's outline, pins and pin order are
those of release 1.0. The runs are recorded in *Release 1.1 runs of 12-25*.
Release 1.1 is commit b6802e6 (the top's run 11K). Its first build, commit
a89bd68 (run 11H), was signed off on 12-25 too; release 1.1 adds the power
grid's missing rail vias to it and keeps the scan enable's tree in the
recovery stage. The chip takes b6802e6's views.

What changed
~~~~~~~~~~~~

* Placement: the timing-driven global placement's own buffers (10,734 in the
  released build) are taken out before the electrical repair, and the
  placement stages estimate wires by the kit's extraction rules, layer by
  layer, instead of one average. The cause report of release 1.0's setup
  repair (*Setup repair by net*) found 14,109 setup-repair cells where the
  nets' slack and slew limits bound them at 746.
* The pins: a generated list from release 1.0 (``flow/pfe_top/released_pins.tcl``,
  checked against release 1.0 by ``make check-pins-top``) places them where
  release 1.0 had them.
* The timing ECO aims at sign-off's bars: a hold margin of 5 ps, a slew limit
  of 304 ps (the libraries' 320 ps less 5%), the link inputs' budget taken
  12 ps later, and the marker check and mending after each of its routes.
* A recovery ECO stage (``make recover-top``) follows it: hold buffers that no
  end needs and setup-repair buffers whose driver takes their loads come out,
  the changed nets are routed again, and SLVT cells go back to LVT where every
  path through them keeps its margin. Cells that drive a net held constant
  (the scan enable's tree) keep their place and flavour.
* The power grid: the recovery stage adds the via stacks that the grid
  builder left out where the core grid's M5 straps end on a rail just below
  the force banks (31 stacks on one VSS rail) and routes the 61 signal nets
  beside them again. That rail met the grid only at the straps beside each
  macro, and held run 11H's worst drop (13.3 mV).
* Detailed routing and the ECOs run without a wall-time limit, so that the
  top's layout repeats on a slower or busier machine (*Release 1.1 runs of
  12-25*, "The top's layout on another machine").

What the chip sees
~~~~~~~~~~~~~~~~~~

* The same outline (596.9 x 329.4 um), signal pins, pin order and supply pins:
  sign-off's frozen check of the release 1.1 top against release 1.0's
  placement passes pins, pin order, outline and ports (4 of 4). The LEF's
  pins and outline are release 1.0's; its obstructions follow the new wires.
* New timing models, netlist, parasitics and GDS of the top, written from run
  11K by ``make views-top``. The mean clock arrival at the top's flops, which
  the port budgets count from, is 516.4 ps at SS, 391.8 ps at TT and 321.0 ps
  at FF for ``clk`` (release 1.0: 501.7, 377.9, 307.4 ps); the port register
  skew is 15.1 ps (22.8 ps). *Elvan-PFE integration notes* give the rest.
* The block's power at TT is 433.64 mW (433.7 mW), and its static drop 1.53%
  (10.7 mV, on VDD at ``u_tile_3``), as in release 1.0.
* The same function: the RTL is release 1.0's, and sign-off's equiv and rtl
  checks of the release 1.1 netlist pass.

What was not changed
~~~~~~~~~~~~~~~~~~~~

The RTL and the testbench, the constraints and budgets, the clocks and modes,
the tile and its views, the top's outline, pins, pin order and supply pins,
the power grid's straps and the floorplan's arrangement of tiles, SRAMs and
strips. The grid gains only the 31 via stacks under the force banks.
Release 1.0 stays buildable from its commit (README, "Release 1.0").

Verdicts of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit b6802e6: the top's layout (run 11K, final DEF md5
848b1c9b), views and sign-off inputs are those of that commit; the tile's are
release 1.0's. Only SIGNOFF PASS of the ``signoff`` command signs a level off.

=========  ===================================  ==============================
level      run on commit b6802e6                verdict
=========  ===================================  ==============================
pfe_tile   ``signoff run --release``, 12-25     SIGNOFF PASS, 28 passed
           06:15-06:40
pfe_top    ``signoff run --release``, 12-25     SIGNOFF PASS, 31 passed,
           06:46-07:53                          record included
pfe_tile   whole sign-off in ``make signoff``   SIGNOFF PASS, 27 passed
           from a clean checkout (--record),
           12-25 06:13-08:12
pfe_top    whole sign-off in ``make signoff``   SIGNOFF PASS, 30 passed
           from a clean checkout (--record)
both       ``make bench-full`` in ``make        BENCH PASS, cycle 78,529
           signoff``: both stores full
=========  ===================================  ==============================

``make signoff`` from the clean checkout rebuilt the top to the byte of the
worktree build of run 11K (final DEF 848b1c9b) and the tile to the byte of
release 1.0 (16e8127c); its views read back 12 of 12 and flat timing gave
+10.5 ps setup at SS and +4.7 ps hold at FF.

Release 1.1's first build, commit a89bd68 (run 11H, final DEF 0b17ad9c), gave
SIGNOFF PASS in the tile's release run (28 passed, 12-25 01:17-02:10), in the
top's second release run (31 passed, 03:53-04:34, after ``make signoff``'s
``--record`` had renewed the top's row; the first, 01:47-03:14, failed only
``record``) and in ``make signoff`` from a clean checkout (tile 27, top 30,
bench-full BENCH PASS; 01:17-04:03).

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The plan's targets of release 1.1 against release 1.0, on the final database
(the README's table, *Release 1.1 runs of 12-25*, "The release bars"): met
are sign-off setup (+10.5 ps, at least +5.3), hold (+5.0 ps, at least +4.0),
flat timing (+10.5 / +4.7 ps), port register skew (15.1 ps, at most 22.8),
setup-repair cells (4,040, at most 7,000), SLVT (2.7%, at most 5%), the static
drop (1.53%, as release 1.0), DRC, router markers, utilization, channels, cell
area (6,524.8 um2 against 6,892.8), power (433.64 mW against 433.72 mW) and the
frozen check. Open are:

* hold buffers: 3,131, bar 2,700, missed by four attempts (runs 11F, 11H,
  11I, 11L; best 3,083); the scan links, SRAM inputs and link and engine
  inputs hold them against the trim's margins;
* the top's cells: 35,668, bar about 31,600, since hold buffers and the
  electrical repair's buffers stay over their share;
* the top's own power by the plan's split: 70.2 mW, bar 63.3 mW. The split
  counts 60.27 mW of the SRAMs' own Liberty power, which the layout does not
  change; the top's own cells draw 9.92 mW against 10.00 mW;
* clock pin slew (34.3 ps against 33.6) and shift setup (+163.8 ps against
  +180.5), within their limits.

Known weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The recovery ECO's hold margins (6.6 ps at scan inputs, 12.2 ps elsewhere)
  come from the gap between the flow's extraction and sign-off's measured on
  run Z1. Measured again on run 11Z1, the gap at a scan input reached 5.2 ps
  (``u_ie_port.home_valid/SI``), so a scan-input end trimmed to its margin
  could read 1.4 ps at sign-off. Release 1.1's worst hold at sign-off is
  +5.0 ps.
* The timing ECO times the link inputs 12 ps later than their budget, in its
  own session, because its extraction reads up to 6.8 ps more setup slack on
  those paths than sign-off's; the cause of that gap was not found.
* The rail vias are added on the routed database, not by the grid stage: a
  core grid kept 0.81 um off the SRAMs' edges gave the vias at the grid stage,
  but also another global placement whose detailed route did not converge
  (run 11J). The recovery stage looks for strap ends within 0.1 um of a
  rail of their net without a via, and found 31, all under the force banks;
  a rail that no strap reaches at all is not looked for, and sign-off's drop
  check is what would show one. The new stacks were judged by the router's
  check (0 markers) and by sign-off's drc check, which runs its deck on 396
  of the die's 1,980 windows; which windows hold the 31 stacks was not read
  out.
* The cause report bounds only the setup-repair class; the electrical
  repair's buffers (7,181, against 440 in release 1.0) are not bounded.
* The tile's route keeps a wall-time limit of 1,800 s; it routes in minutes
  and came out byte for byte on another machine, but its layout would depend
  on the machine where a route reached the limit's last quarter.

Release 1.0
-----------

Release 1.0 hands over ``pfe_top``, the pair-force engine of one node, and
``pfe_tile``, the tile that it holds eight times, both at full size on ASAP7
for a 1.35 GHz ``clk`` and a 200 MHz ``cfg_clk``. The design is specified in
*Elvan-PFE plan* and *Elvan-PFE interface*, and the chip's side of the hand-off
in *Elvan-PFE integration notes*.

Delivered
~~~~~~~~~

The repository builds every view from its own checkout and the installed
tools. ``make signoff`` rebuilds both levels from a clean build folder to GDS,
writes the views below and runs the whole sign-off of each level, the tile
first, since the top reads the tile's views and its sign-off report, and then
the testbench's run with both bead stores full. The views themselves are
never committed.

==========  ===================================  ===================================
view        pfe_tile (build/pfe_tile/views)      pfe_top (build/pfe_top/views)
==========  ===================================  ===================================
GDS         ``pfe_tile.gds``                     ``pfe_top.gds``, tiles merged in,
                                                 SRAMs as empty cells of the kit's
                                                 names
LEF         ``pfe_tile.lef``                     ``pfe_top.lef``
Liberty     ``pfe_tile_ss.lib``,                 ``pfe_top_ss.lib``,
            ``pfe_tile_tt.lib``,                 ``pfe_top_tt.lib``,
            ``pfe_tile_ff.lib``                  ``pfe_top_ff.lib``
netlist     ``final.v``                          ``pfe_top.v``
SPEF        ``pfe_tile.spef``                    ``pfe_top.spef``
SDC         ``pfe_tile.func.sdc``,               ``pfe_top.func.sdc``,
            ``pfe_tile.shift.sdc``               ``pfe_top.shift.sdc``
registers   *Elvan-PFE interface*, "Tile         *Elvan-PFE interface*,
            state"                               "Register map"
==========  ===================================  ===================================

The documents in doc/ are the plan, the interface, the integration notes, the
design review with its review table, and these notes. The run records are in
runs/, the testbench and its description in tb/, the reference model in
model/ and the tests of the project's own checks in tests/.

Verdicts
~~~~~~~~

Release 1.0 is commit 47425fa: both levels' layouts, views and sign-off
inputs are those of that commit, and both levels are signed off. Only SIGNOFF
PASS of the ``signoff`` command signs a level off. The runs are recorded in
*Release 1.0 runs of 12-24*.

=========  ===================================  ==============================
level      run on commit 47425fa                verdict
=========  ===================================  ==============================
pfe_tile   ``signoff run --release``, 12-24     SIGNOFF PASS, 28 passed
           15:50-16:11
pfe_top    ``signoff run --release``, 12-24     SIGNOFF PASS, 30 passed
           16:11-17:11
pfe_tile   whole sign-off in ``make signoff``   SIGNOFF PASS, 27 passed
           from a clean checkout (--record),
           15:49-18:16; record not
           applicable while recording
pfe_top    whole sign-off in ``make signoff``   SIGNOFF PASS, 29 passed
           from a clean checkout (--record)
both       ``make bench-full`` in ``make        BENCH PASS, cycle 78,529
           signoff``: both stores full
=========  ===================================  ==============================

The top's layout is run Z1: run Z with the tile's tap cell,
``TAPCELL_ASAP7_75t_R``, at both levels. With the top on
``TAPCELL_ASAP7_75t_L``, sign-off's wells item had counted the tiles'
1,352 n-well strips as reaching no tap, and the top was OPEN on that item.
Run Z1 differs from run Z only in the master of its taps and in the threshold
flavour of 106,395 fill and decap cells beside them; its timing is run Z's.
``make signoff`` from a clean checkout of 47425fa rebuilt both layouts byte
for byte (tile final DEF md5 16e8127c, top e1c660ec).

Open rows
~~~~~~~~~

signoff/pending holds one row, for the early run only:
``early/pfe_top:placement:tapped_rows``. The early sign-off of the placed top
finds 13.3% of its rows over 30 um from a tap. They are the empty rows that
the floorplan adds in the tile channels and side margins, under hard
placement blockages and without rails, so that the placement check gives a
verdict on the top. The whole run's placement check, which measures each
cell's distance to a tap, passes. Taps in those rows would need rails there
and were not tried. What the row means for the chip is in *Elvan-PFE
integration notes*, "Open items".

Known weaknesses
~~~~~~~~~~~~~~~~

These are limits of what was checked, found by reading the tests, the
sign-off reports and the run records. None of them is a known fault of the
design.

Testbench runs trimmed for time (*pfe_top testbench*, "Trimmed for time"):

* Both bead stores full in the same step (1,024 home and 1,024 halo beads)
  is not among sign-off's bench runs. It runs as ``make bench-full``, in
  ``make signoff``, and passed on the release commit.
* The peer's reset in the reset run uses a step of 130 home and 50 halo
  beads, not 300 and 100.
* The reset_min run starts ``cfg_rst_n`` in every sixth clk cycle of an
  access, which still reaches every cfg_clk cycle of it, not in every third.

Cases that no test checks (*pfe_top testbench*, "Not checked here"):

* a write to ERROR in the same clk cycle as a new error;
* the exact clk cycle in which START is performed, and halo records that
  arrive in that cycle (the START race checks only that every home record
  lands in exactly one step);
* the order of the last home forces against the first halo force flits in
  OUTPUT;
* a random start state in any testbench run but reset_min;
* throughput beyond the printed figure: a design that used 7 of its 8 slot
  credits per tile passed every run, 0.03% slower.

Mutants and the checks' own limits:

* Four mutants of the top and one of the tile survive, each with the reason
  in *pfe_top testbench*, "Mutants". Two of the tile's mutants are caught only
  by the tile bench, so the top's bench alone catches 28 of 30 in the tile.
* Sign-off's equivalence and rtl checks compare with ``scan_en`` at 0 and do
  not compare the scan outputs, and 64 of the tile's 33,562 compare points
  rest on 20,000 random cycles rather than a proof.
* Sign-off's drc check draws a part of each die's windows: 36 of 140 in the
  tile and 396 of 1,980 in the top. ASAP7 has no LVS deck, so its lvs check
  traces metal and vias to the cells' pins and extracts no device.
* Sign-off's crossing check does not search shift mode, and its antenna
  check has nothing to judge, since the kit has no antenna rules.
* The power figures come from a workload run without cell delays, so
  glitches are left out, and the drop analysis is static, with ideal sources
  at the feed points.
* The scan flushes of both levels are simulations without delays (the top's
  in two states, the tile's in four). They show that every chain shifts, and
  the timing of the shift paths rests on the shift mode's static timing. No
  ATPG patterns were made.

A rule for the chip, found late:

* The clk side of the register handshake is cleared only by ``cfg_rst_n``,
  through its synchronizer and a second one in clk. A four-state simulation
  of the top's routed netlist from an unknown state showed that, with both
  resets at their separate minimum lengths, that side could still be unknown
  when the clk-domain logic left reset, and perform one register access with
  unknown fields. The interface therefore gives a power-up rule: both resets
  asserted together, with ``rst_n`` low for at least 8 clk cycles and at least
  3 cfg_clk cycles after ``cfg_rst_n`` falls (*Elvan-PFE interface*,
  "Resets"). The RTL is unchanged.

The top's cells:

* The top's flow adds 19,422 cells to its 20,000 synthesized ones (run Z),
  most of them setup repair of the timing-driven global placement (12,652),
  so the top holds 39,422 cells against the specification's estimate of about
  25,000 of its own. An ECO step that recovers SLVT cells and removes hold
  buffers that no end needs was tried (*Closure runs of 12-24*) and is not in
  the release flow, since its reroute failed on the final tile views.

Models and estimates:

* The SRAMs have the kit's typical timing view only. The constraints double
  their cell derate at every corner, and every figure through an SRAM is an
  estimate.
* The SRAMs' power (6 mW per 256 x 128 and 4 mW per 256 x 64 macro) is the
  specification's estimate, not a measurement.
* The top's Liberty models leave out the crossing exceptions, so they hold
  no path between ``clk`` and ``cfg_clk`` and the reset pins appear as setup
  arcs to their clocks, and their clock-to-output arcs carry no on-chip
  variation. The models of both levels are of the functional mode only
  (*Elvan-PFE integration notes*, "Timing models of the top").
* In OpenSTA the kit's clock-gate Liberty stops the clock while the gate's SE
  pin is 1, so shift mode must be timed with copies of the kit's sequential
  Liberty without that condition, as sign-off and the views' read-back do.
