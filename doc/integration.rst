Elvan-PFE integration notes
===========================

``pfe_top`` is one node's pair-force engine, a hard block of 596.9 x 329.4 um
on ASAP7 with eight copies of the hardened tile ``pfe_tile`` and 16 SRAM
macros inside it. The chip places it once per node, feeds its supply from the
chip's M8 straps, brings ``clk``, ``cfg_clk`` and both resets to its west
edge, and wires its three ports: the neighbor link on the north edge, the
integration engine on the south edge and the register port on the west edge.
What is seen at the ports and registers is specified in *Elvan-PFE
interface*, and the inside of the block in *Elvan-PFE plan*. These notes give
what the chip needs around the block.

Every figure names the layout and the run that gave it. The top's release
layout is that of release 1.1, run 11K (commit b6802e6, *Release 1.1 runs of
12-25*), which is release 1.1's first build (run 11H, commit a89bd68) with 31
via stacks added to the power grid: a new implementation of the top from its placement on, with the same
RTL (2a1f879), constraints, tile layout and views, outline, pins and pin order
as release 1.0 (run Z1, commit 47425fa, *Release 1.0 runs of 12-24*). Figures
that name run Z or run Z1 are release 1.0's and are given where release 1.1
did not change them or for comparison. The tile's figures are those of its
routed layout of 12-24 09:41 (commit f2952e9), of its whole sign-off of 10:09
(*Tile sign-off*) and of its release runs of 12-24 15:50 and 12-25 01:17. The
runs are recorded in runs/ (*Runs*).

What release 1.1 changes for the chip: the top's hand-off views are written
from the new layout, so its timing models, netlist, parasitics, GDS and the
obstructions of its LEF are new, and its clock arrivals, power and drop have
the figures below. Its outline, pins, pin order and supply pins are release
1.0's: sign-off's frozen check of the release 1.1 top against release 1.0's
placement passes pins, pin order, outline and ports.

Hand-off views
--------------

``make views-tile`` and ``make views-top`` write the views of each level from
its routed layout, into build/pfe_tile/views and build/pfe_top/views. The
top's views treat each tile as a macro, so the chip needs the tile's views as
well as the top's wherever it looks inside the block. The top's GDS already
holds the tiles' layout.

==========  ================================  ================================
view        pfe_tile                          pfe_top
==========  ================================  ================================
GDS         routed layout                     routed layout, with the tiles'
                                              GDS merged in and the SRAMs as
                                              empty cells of the kit's names
                                              (see below)
LEF         abstract, signal pins on M4 and   abstract, signal pins on M4 and
            M5, supply pins on M6, the M6     M5, supply pins on M7,
            corridors free                    obstructions on M1 to M7
Liberty     SS (0.63 V, 100 C), TT and FF,    SS, TT and FF, one session a
            one session a corner              corner, with the tiles and SRAMs
                                              by their own models
netlist     Verilog, routed                   Verilog, routed, tiles and SRAMs
                                              as cells
SPEF        ``pfe_tile.spef``, parasitics     ``pfe_top.spef``, parasitics of
            of the routed layout              the top's own wires
SDC         ``func`` and ``shift`` modes      ``func`` and ``shift`` modes
registers   *Elvan-PFE interface*, "Tile      *Elvan-PFE interface*,
            state"                            "Register map"
==========  ================================  ================================

Each SPEF is extracted from the final layout with the kit's rules in
OpenROAD, as sign-off extracts it, so that a timer that reads the views sees
sign-off's wires. ``make views-check-tile`` and ``make views-check-top`` read
each level's netlist, SPEF, Liberty and shipped SDCs back in a fresh timing
session and compare the port slacks with that level's sign-off at every mode
and corner. On run T and the tile views of that day both agreed with
sign-off to 0.00 ps. The rules have one RC corner, so one SPEF serves SS, TT and
FF. The SRAM macros (``fakeram_256x128``, ``fakeram_256x64``) come from
the ASAP7 kit, which ships their LEF, Liberty and a simulation model but no
layout. They stand in the top's GDS as empty cells of those names, as in the
kit's own flow, and the chip must treat them as the kit's abstracts.

The shipped SDCs stand alone. A script of the flow
(``flow/scripts/ship_sdc.tcl``) writes them from the committed constraints,
with the reference of the port budgets resolved to figures measured on the
final layout (see Port budgets). A reader sets the Tcl variable
``pfe_corner`` to ``ss``, ``tt`` or ``ff`` before reading one, and the file
stops with an error otherwise.

Both LEF abstracts are the layout tool's, with shapes grown and merged, so
that a router that reaches a pin from outside keeps the wide-metal spacing to
the obstructions beside it. The tile's abstract leaves a pin access region
open in front of each signal pin: the pin at its drawn size (0.096 um long)
and, inside the tile, 0.144 um beyond its inner end and 0.072 um to each side,
which the tile's own wires and vias keep clear of. The top's router reaches
every tile pin there with no marker (run Z). The top's abstract
obstructs M1 to M7 over its whole outline. The chip may route over the block on M8 and M9, where it also
runs its supply straps (see Power).

Timing models of the top
~~~~~~~~~~~~~~~~~~~~~~~~

The top's Liberty models (``pfe_top_ss.lib``, ``pfe_top_tt.lib``,
``pfe_top_ff.lib``) are timing models of the whole block, tiles included,
written from the routed layout with propagated clocks (run Z). A user must
know five things about them:

* The insertion delay of ``clk`` lies inside the model. Its clock tree path
  from the pin to the registers is 458.5 to 540.1 ps at SS and 284.3 to
  349.4 ps at FF (smallest slew of the model's table). The models' input
  hold values are therefore large (371 ps at SS for the median input) and
  their setup values negative. The chip clocks the block early by about this delay, as
  the port budgets assume.
* The setup and hold arcs carry the constraints' on-chip variation (5% on
  cells and nets), but the clock-to-output arcs do not. The chip applies its
  own cell derate to them, as the top does to the tile's models.
* The models leave out the constraints' exceptions that name a path's end or
  a point on it. Inside the block these are the five crossings between
  ``clk`` and ``cfg_clk`` (the request flag and fields, the cfg_clk-domain
  reset, the acknowledge flag and the read data, each bounded to 740.7 ps
  with no hold check). The model holds no arc for them and no path between
  the two clocks, so only the top's sign-off has checked them. The chip must
  treat ``clk`` and ``cfg_clk`` as asynchronous (clock groups, or the same
  exceptions), never as related clocks.
* At the ports the same loss shows on the reset pins. The constraints time
  ``rst_n`` and ``cfg_rst_n`` as asynchronous inputs (a delay bound of one
  clk period to the first synchronizer stage and no hold check), and the
  models give each a plain setup arc to its clock instead (-421 ps for
  ``rst_n`` at SS in release 1.1, -403 ps in release 1.0, about the insertion delay) and no hold arc. A chip that drives a
  reset from another clock or from a pad should constrain it as
  asynchronous, with its own delay bound or a false path, rather than close
  it against that arc, since the block synchronizes both resets.
* The SRAMs have a typical timing view only (218 ps clock-to-output, 50 ps
  setup and hold), which the kit supplies and the block uses at every corner.
  The top's constraints double the cell derate on the SRAMs (10%) to stand in
  for the missing corners. Every path through an SRAM, and each figure that
  rests on one, is an estimate. No port path passes through an SRAM, so the
  models' port arcs do not depend on them: every port but ``ie_out_ready`` is
  registered, and ``ie_out_ready`` reaches only the output register's load
  enable, the class 1 buffer's and the output queue's pops, whose registers
  hold no SRAM output on that path.
  The model's minimum period of ``clk`` may: at SS it is 729.5 ps in
  release 1.1 (run 11K; 731.2 ps in run 11H) and 683.9 ps in release 1.0 (run Z), and in run T (726.8 ps) it came from the worst internal path, which ended
  at an SRAM data input. The
  block's internal timing through the SRAMs must be judged again when SS and
  FF views of the macros are available.

The timing models of both levels are of the functional mode, and they have
the arcs of ``scan_en`` into the scan flops and clock gates. A chip holds
``scan_en`` at 0 by case analysis in its functional mode and times it in its
shift mode, as the block's shift SDCs do: they leave it free, with the scan
ports' budget of a fifth of the test clock's period, so that its paths to
every scan flop and clock gate of both levels are timed, and the functional
paths with them, far inside the 10 ns period. Held at 1 instead, it would
leave registers untimed in OpenSTA: the kit's Liberty of its clock gate (ICG)
puts a condition on the clock arc under which no clock edge passes while the
gate's SE pin is 1 (14,956 unconstrained endpoints in the tile). A chip that
holds it at 1 must read copies of the kit's sequential Liberty without that
condition, as sign-off does.

The tile's models have only ``clk``, and every tile port but ``rt_ready`` is
registered at its edge. ``rt_ready`` drives the enable of the return register
(79 bits), the take of the next PARTIAL and the free of the head slot. Their clock tree path is 183.7 to 224.2 ps at SS and 112.3 to 136.0 ps
at FF (tile views of 12-24 09:46, from the layout of 09:41).

Outline and pins
----------------

=====  ======================  ======================  ===================
level  die (um)                core (um)               area (um2)
=====  ======================  ======================  ===================
tile   136.134 x 90.990        136.134 x 90.990        12,386.8 (goal at
                                                       most 12,390)
top    596.916 x 329.400       594.756 x 327.240       196,624 (goal at
                                                       most 196,630)
=====  ======================  ======================  ===================

The top's signal pins are placed as below (run Z's LEF; release 1.1 keeps
them, as sign-off's frozen check shows). Distances are from
the lower left corner of the die. Every port but the clocks, the resets, the
scan ports and ``ie_out_ready`` has a register at the block edge, so the
chip's wiring to such a port sees one flop and a buffer inside the block.
``ie_out_ready`` drives the load enable of the ``ie_out_data`` and
``ie_out_valid`` registers and, through the pops, the class 1 buffer and the
output queue.

=======  =====  ===================================  ==============================
edge     layer  ports                                span
=======  =====  ===================================  ==============================
north    M5     ``nl_*``, above the link logic       x = 315.1 to 424.6 um
south    M5     ``ie_in_*``, toward the bead store   x = 121.8 to 177.7 um
south    M5     ``ie_out_*``, toward the force       x = 419.2 to 446.4 um
                store
west     M4     ``clk``, at the central band's       y = 166.7 um
                centre line
west     M4     ``cfg_*``, ``cfg_clk``, ``rst_n``,   y = 101.1 to 167.1 um
                ``cfg_rst_n``
west     M4     ``scan_*``                           y = 100.2 to 229.2 um
east     --     none
=======  =====  ===================================  ==============================

In the tile, ``ch_in_*`` lie on the west edge and ``ch_out_*`` on the east
edge, on M4 and bit for bit at the same heights near the south edge. ``clk``
sits at the centre of the south edge, with ``rt_*`` west of it and ``rst_n``
and ``scan_*`` east of it, on M5. The tiles of the lower row are turned by 180
degrees, so their south edges face the central band as well.

M6 and M7 over the tiles
~~~~~~~~~~~~~~~~~~~~~~~~

Each tile leaves three horizontal M6 corridors free of its own wires and
straps, at 10.11 to 20.22, 40.44 to 50.55 and 70.77 to 80.88 um above its
south edge (a ninth of its height each, together a third of its M6 tracks).
They are obstructions in the tile's own flow and are absent from its LEF, so
that the top's router uses them for its buses to the far tiles. M7 over the
tiles belongs to the top, for its north and south buses and its supply
straps. Both lie inside the top's outline, so the chip needs neither.

Rows and taps
~~~~~~~~~~~~~

Both levels place one tap cell, ``TAPCELL_ASAP7_75t_R`` (CORE WELLTAP, 0.108
x 0.27 um, on the kit's RVT layers), as end caps and every 25 um along each
row, offset in alternate rows, so that every cell lies within 12.5 um of a tap
along its well (the kit allows 30 um). The tile's taps are inside its GDS. A
chip-level well check that takes as taps the cells of the tap masters placed
in the block finds the tiles' taps with the top's, since both are cells of
the same master; with the top on ``TAPCELL_ASAP7_75t_L``, sign-off's wells
item had counted all 1,352 n-well strips of the tiles as untapped (*Release
1.0 runs of 12-24*). The top's rows stop a halo away from each macro. The row
pieces in the tile channels and side margins are empty rows under hard
placement blockages, with no cell, rail or well (see Open items). Fill and
decap cells take the threshold flavour of the cell on their left in the row.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V nominal
(0.63 V at the slow corner). The top's grid ends in M7 straps that run from
south to north over the whole core, tiles included: a VDD and a VSS strap,
each 0.544 um wide, in every 5.4 um of width (110 of each). These straps are
the block's supply pins. The chip feeds them from its M8 straps, which run
from west to east, with a via stack at every crossing.

The block assumes chip M8 straps every 43.2 um (eight 5.4 um pitches), with
the first 21.6 um above the lower edge of the top's core, that is at
y = 22.68 um in the die and then every 43.2 um up to y = 325.08 um. Its drop
analysis takes every crossing of such a strap with an M7 strap of the same
net as a source: 880 points for VDD and 880 for VSS, which
``flow/pfe_top/power_sources.tcl`` writes into the sign-off configuration. A
chip grid with a wider M8 pitch, or with its M8 straps elsewhere, must have
the block's drop analysed again with sources at its own crossings.

The static drop limit of the specification is 3% of the supply per rail,
shared between the levels because their drops add:

=====  =========  ===============================  ==========================
level  share      measured                         run
=====  =========  ===============================  ==========================
tile   1%, 7 mV   0.95% (6.6 mV), from its M6      tile sign-off, 12-24 10:09
                  supply pins
top    2%, 14 mV  1.53% (10.7 mV), on VDD at       top release run, run 11K
                  ``u_tile_3``'s supply pins;      (run Z: 1.53%, 10.7 mV;
                  from the feed points to the      run 11H: 1.90%)
                  tile pins and its cells
=====  =========  ===============================  ==========================

The feed points are ideal sources in these analyses. Any drop in the chip's
M8 and above comes on top of the block's 3% and is the chip's to budget. The
power of the workload run at TT is 433.64 mW for the block
(run 11K; 433.7 mW in run Z), and 35.4 mW for one tile (tile sign-off, 10:09). The SRAMs are counted at the specification's
estimates of 6 mW per 256 x 128 and 4 mW per 256 x 64 macro.

Clocks
------

==============  ===========  ==============================================
pin             frequency    requirement
==============  ===========  ==============================================
``clk``         1.35 GHz     period 740.7 ps, 25 ps setup and 8 ps hold
                             uncertainty; enters on the west edge
``cfg_clk``     200 MHz      asynchronous to ``clk``, same uncertainty
both, shift     100 MHz      in shift mode (``scan_en`` at 1) every clock
                             runs at 10 ns
==============  ===========  ==============================================

``clk`` enters at the west edge on the central band's centre line. A spine of
the block's own runs along that line to the tile columns and drives each
tile's ``clk`` pin through a buffer beside it. The layout tool's tree drives
the top's own flops, clock gates and SRAMs from the same pin, balanced to the
tiles' registers. ``cfg_clk`` has a small tree near the west edge. The
insertion delays, from each level's clock pin to its registers:

==================================  =========  =========  =====================
path                                SS (ps)    FF (ps)    run
==================================  =========  =========  =====================
tile: ``clk`` pin to its            227.9      131.8      tile sign-off, 10:09
registers, mean
top: ``clk`` pin to the tiles'      318.0 to   209.3 to   run 11K, clock levels
``clk`` pins                        329.2      217.9      report
top: ``clk`` pin to its flops,      516.4      321.0      run 11K, sign-off
mean
top: ``cfg_clk`` pin to its         111.8      65.3       run 11K, sign-off
flops, mean
==================================  =========  =========  =====================

The means of the top's flops are measured as sign-off measures them, with its
extraction, when the shipped SDCs are written. In run 11K the tiles'
registers come 10.9 ps before (SS) and 6.0 ps after (FF) the mean of the top's
own flops, and 11.1 ps (SS) and 8.5 ps (FF) lie between the earliest and the
latest tile (clock levels report of ``make reports-top``; run Z: 1.8 ps
before, 15.5 ps after, 10.8 and 8.1 ps). Sign-off measured a clock skew of
54.2 ps over the whole top, 15.1 ps at the port registers against its limit
of 37.0 ps, and a clock pin slew of 34.3 ps at TT (run 11K; run Z: 56.0, 22.8
and 33.6 ps). The constraints set no
slew limit on clock paths.

Port budgets
------------

A port budget is the part of the clock period that lies outside the block. It
counts from the mean clock arrival at the top's own flops, with its SRAMs and
the tiles' registers left out, which sign-off measures on the layout. An input
may change up to its budget after the clock edge at those flops, and an output
leaves the block in time for the chip's wiring to take up to its budget before
the next edge. Hold is checked with no delay outside (a minimum of 0 ps).

===============  ==============  =========  ================================
ports            clock           budget     reason
===============  ==============  =========  ================================
``nl_*``         clk             400 ps     routers across the die
``ie_*``         clk             300 ps     integration engine adjacent
``cfg_*``        cfg_clk         2 ns       register port, slow handshake
``scan_in``,     the chain's     20% of     test clock at 100 MHz in shift
``scan_out``,    clock           period
``scan_en``
all functional   their clock     2 ns       shift mode, against the 10 ns
ports, shift                                test clock
===============  ==============  =========  ================================

The reference is the mean clock arrival at the top's flops: 516.4 ps at SS,
391.8 ps at TT and 321.0 ps at FF for ``clk``, and 111.8, 81.6 and 65.3 ps for
``cfg_clk`` (run 11K; run Z: 501.7, 377.9, 307.4 and 108.6, 79.1, 63.1 ps). A chip that balances its own registers to the
block's registers must therefore bring the clock edge to the block's ``clk``
pin about that much earlier than to its own registers. The constraints take
every input as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded by
10 fF. ``scan_in[8]`` and ``scan_out[8]`` belong to ``cfg_clk``, the other
scan ports and ``scan_en`` to ``clk``.

The shipped SDCs resolve the reference into figures for each corner. The flop
nearest the mean is the reference register, and its early arrival counts for
the minimum delays and its late arrival for the maximum delays, as sign-off's
timer reads a reference register:

=======  ===========  =========  =========  =========
corner   clock        mean       early      late
=======  ===========  =========  =========  =========
SS       ``clk``      516.4 ps   478.4 ps   554.4 ps
SS       ``cfg_clk``  111.8 ps   103.4 ps   120.3 ps
TT       ``clk``      391.8 ps   364.0 ps   419.7 ps
TT       ``cfg_clk``  81.6 ps    75.7 ps    87.6 ps
FF       ``clk``      321.0 ps   300.4 ps   341.6 ps
FF       ``cfg_clk``  65.3 ps    60.8 ps    69.9 ps
=======  ===========  =========  =========  =========

These are the top's, from run 11K's layout (``make signoff`` from a clean
checkout of b6802e6) with the extraction that sign-off
uses. For the tile the mean is 227.9 ps at SS,
166.1 ps at TT and 131.8 ps at FF, and the reference register's early and
late arrivals are 210.0 and 245.8 ps, 152.7 and 179.6 ps, and 122.3 and
141.3 ps (tile layout of 12-24 09:41).

Resets
------

=================  ========================  ======================================
pin                minimum low time          requirement
=================  ========================  ======================================
``rst_n``          8 clk cycles              active low, asserted and released at
                                             any time, with both clocks running
``cfg_rst_n``      4 cfg_clk cycles          active low, at any time, with both
                                             clocks running
both, at power-up  ``rst_n``: 8 clk cycles,  asserted together, so that the clk
                   and at least 3 cfg_clk    side of the register handshake, which
                   cycles after              only ``cfg_rst_n`` clears, is idle
                   ``cfg_rst_n`` falls       before the clk-domain logic leaves
                                             reset
=================  ========================  ======================================

Both resets are synchronized inside the block, for assertion and for release,
so the chip may drive them from any source without a synchronizer of its own.
The minimum lengths cover the synchronizers, the clk reset's distribution to
the tiles and every flop behind a clock gate. What each reset does alone and
together, and what happens to a register access or a link transfer that meets
one, is specified in *Elvan-PFE interface*, "Resets". A reset of one node's
``rst_n`` is seen by its link peer through ``nl_up``, and flits in flight
across it are lost (*Elvan-PFE interface*, "Neighbor link").

Scan
----

Every flop of the block is a mux-D scan flop, and shift runs at 100 MHz on
both clocks with ``scan_en`` at 1, which also opens every clock gate. The
shift constraints leave ``scan_en`` free, so that its paths into every scan
flop and clock gate are timed against the test clock with the scan ports'
budget ("Timing models of the top"). The top has nine chains:

=======  ===========  ============================================  ========
chain    clock        route                                         flops
=======  ===========  ============================================  ========
0 to 7   ``clk``      ``scan_in[k]``, chain k of tiles 0 to 7 in    14,194
                      turn (1,628 to 1,644 flops each), then a      to
                      piece of the top's own flops, to              14,354
                      ``scan_out[k]``
8        ``cfg_clk``  ``scan_in[8]`` through the register port's    82
                      cfg_clk flops to ``scan_out[8]``
=======  ===========  ============================================  ========

The lengths are those of run 14C's routed netlist (*Runs of 12-26*), traced by ``make
scan-test-top``, which also shifts a pattern through all nine chains of the
routed netlist with its eight routed tiles. Chains never mix clocks, so
``clk`` and ``cfg_clk`` need not be in phase during shift. The scan flops have
only an inverted output, so a chain inverts at every flop and at every
inverter that the flow put on it. Chains 0, 1, 3, 5 and 6 of run 14C invert
from input to output, and chains 2, 4, 7 and 8 do not (``make
scan-test-top``). The tile has 8 chains of
1,628 to 1,644 flops on ``scan_in[7:0]`` and ``scan_out[7:0]``. No ATPG
patterns are part of this hand-off.

Open items
----------

The present layout (the tile of run 14A and the top of run 14C, *Runs of
12-26*) is signed off whole at both levels: SIGNOFF PASS on the tile (28
passed) and on the top (30 passed). Release 1.2 is signed off on commit
2e12f4c: ``signoff run --release`` gives SIGNOFF PASS on the tile (29 passed)
and on the top (31 passed), see *Release 1.2 runs of 12-25*; release 1.1 on
commit b6802e6 (tile 28, top 31, *Release 1.1 runs of 12-25*). Two rows
stand in signoff/pending: the early run's, which the whole and release runs
do not count, and one of the project's own flow reports, which sign-off does
not read:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - row
     - what it is
     - what it means for the chip
   * - ``early/pfe_top:placement:tapped_rows``
     - The early sign-off run on the placed top finds 13.3% of its rows over
       30 um from a tap. They are the empty rows in the tile channels and
       side margins, under hard placement blockages and without rails, which
       let the placement check give a verdict on the top. The whole run's
       placement check, which measures each cell's distance to a tap, passes
       on the routed top (the farthest cell 12.42 um from a tap).
     - None: the rows hold no cell and no well. A chip-level check of tap
       distance per row, rather than per cell, reports them too.
   * - ``pfe_tile_final_utilization``
     - The routed tile's cells fill 77.3% of its core, over the 75% that the
       project's report allows; the tile starts placement at 71.4%, against
       the specification's 64%. Its 16 candidate slots took synthesis from
       41,743 to 45,323 cells, in the released outline.
     - None for the abstract, which is release 1.1's. The tile routes with 0
       markers and signs off, but a later change has less room in it.

Run T's open rows are closed in run Z: the top's router markers at tile pins
(0, by the tile's pin access regions), the placement check's missing verdict
(rows in the channels), and the flat timing misses at the ports (the reference
now counts from the top's own flops, as sign-off does) (*Closure runs of
12-24*). Run Z's lvs wells item is closed in run Z1, by one tap cell at both
levels (see Rows and taps).

Release 1.1 leaves these targets of its plan open (*Elvan-PFE release notes*,
"Targets of release 1.1"), none of which touches a sign-off check: 3,131 hold
buffers against 2,700, 35,668 cells against about 31,600, the plan's power
split, which counts 60.3 mW of the SRAMs' own Liberty power as the top's, and
a clock pin slew (34.3 ps) and shift setup (+163.8 ps) a little worse than
release 1.0's, within their limits. The static drop is release 1.0's again
(1.53%). Release 1.2 leaves open the top's port register skew
(18.3 ps against its bar of 17.1 ps; the limit is 37 ps) and the top's
electrical repair cells (7,769 against 7,181), neither of which touches a
sign-off check (*Elvan-PFE release notes*, "Targets of release 1.2").

Spare cells and metal-only ECOs
-------------------------------

From release 1.2 both levels hold clusters of spare cells in their base
layers (*Elvan-PFE release notes*, "Release 1.2"): a NAND2, a NOR2, two
inverters, an XOR2, an AO22, an AOI21, two buffers (BUFx2, BUFx4f) and two
scan flops, with a tie-high and a tie-low cell that hold every input, all LVT
and named ``spare_<cluster>_<role>``. The gates' outputs are open. The flops
sit in the scan chains (so shift and the chain lengths include them) with D
held low. ``make spares-report-tile`` and ``make spares-report-top`` list
every cluster with its place, the spares by type and the farthest logic cell
from a whole cluster.

* The tile has 57 clusters, and every logic cell of it lies within 20 um of
  one (16.1 um at the farthest, run 12M). Its spare flops are clocked like
  the flop beside them.
* The top has 82 clusters, and every cell of its own logic (band, port
  strips, link logic) lies within 40 um of one (34.5 um at the farthest, run
  13G). None stands in the engine port's force strip or within 12 um of its
  ends, where the routes are densest, and three lie within 32 um of every
  cell of the register block and its port. Its spare flops (155 on ``clk``, 9
  on ``cfg_clk``) are clocked by trees of their own, whose mean arrival lies
  within 12 ps of the registers' (8.1 ps after them on the routed top), so
  that a register put on a spare flop keeps about the timing of its
  neighbours.

A late change of function then needs new metal and via masks only: the
routing layers M2 to M6 and vias V1 to V5 in the tile, M2 to M7 and V1 to V6
at the top (the routers start at M2, and the cells' pins stay on M1). The wells,
diffusion, poly, contacts and every cell stay where the release put them,
and the change's own sign-off proves it (its ``[frozen]`` table keeps the base
layers, pins, pin order, outline and ports against the release). The stage and
its qualification changes are in eco/; a change is a patch to the RTL and the
testbench there, and the stage puts the difference on the spares near the
changed logic, or stops and names the gate that does not fit.

A change to the tile is made once: the tile is one cell of the top's GDS, and
its eight instances take the new cell. Its pins, pin order and outline stay,
so the top's layout stays too, but the top must then read the tile's new
views (LEF obstructions, Liberty, netlist and SPEF) and run its own sign-off,
flat timing and reset check again, because the tile's timing and its
obstructions can change. A change to the top's own logic needs only the top's
ECO sign-off. Either way the chip then takes the new GDS and views of the
block.

Link tag contract
-----------------

A halo record carries a 4-bit source tag in bits 125:122. The node's router
writes it, and its meaning belongs to the router (for example, the face
through which the record came). The block keeps the tag with the halo record
in the bead store and returns it unchanged, in the same bits, in the force
flit of that bead. The router can therefore deliver each partial force to the
node that owns the bead.

=====  ============  ========================================================
kind   flit          contract
=====  ============  ========================================================
01     halo record   bead record in 121:0, tag in 125:122, credit class 0
10     force         force word in 62:0, bead ID in 86:63, tag in 125:122,
                     bits 121:87 zero, credit class 1, both directions
00     reserved      dropped, sets ERROR.BAD_FLIT, class 1 credit returned
11     reserved      dropped, sets ERROR.BAD_FLIT, class 1 credit returned
=====  ============  ========================================================

The same force kind serves both ways. A force flit that the block sends is a
partial force on a halo bead. The router delivers it to the bead's owner,
where it arrives on ``nl_rx`` as a remote force and is passed to ``ie_out``
unchanged, tag included. The router must keep the tag intact on the way out
and may rewrite it on the way in, since the receiving block does not read it.
The two credit classes, the 8-flit buffers and the behaviour across a reset
of one side are specified in *Elvan-PFE interface*, "Neighbor link".
