Elvan-PFE release 1.0
=====================

Release 1.0 hands over ``pfe_top``, the pair-force engine of one node, and
``pfe_tile``, the tile that it holds eight times, both at full size on ASAP7
for a 1.35 GHz ``clk`` and a 200 MHz ``cfg_clk``. The design is specified in
*Elvan-PFE plan* and *Elvan-PFE interface*, and the chip's side of the hand-off
in *Elvan-PFE integration notes*.

Delivered
---------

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
--------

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
---------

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
----------------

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
