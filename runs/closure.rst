Closure runs of 12-24
=====================

These runs closed the items that the whole sign-off of run T (12-24 07:49)
left open or that a reading of it found: the router markers at tile pins, the
flat timing reference, the top's placement check, a four-state reset check,
the cells that the top's flow adds, and the scan code that both levels
repeated. The RTL is that of 2a1f879 in every run. Times are UTC. Runs whose
folder lies under build/pfe_top/scratch or beside build/ were made with 4
threads (tile: 6) on a part of the machine, from copies of the scripts of
their step, so their figures compare with each other and not to the byte with
a run of the committed flow. The final top run is recorded at the end.

Tile pin access and the top's router markers
--------------------------------------------

Run T's top left 15 markers of the router's own check at tile pins (M5 at the
``rt_*`` pin row of each tile, M4 at a chain pin), where the tile's merged
abstract covered the pin rows. An earlier abstract with lengthened open pins
(run R) removed them, but sign-off's routing check then found 2,014
end-of-line markers at the inner end of each pin (M4 1,234, M5 780), where the
obstruction of the same wire started flush, and a copy with 0.06 um of
obstruction trimmed beyond each pin still had 48.

The fix is in the tile's layout. ``flow/pfe_tile/pin_access.tcl`` reads the
kit's rules by query (M4 and M5 width 0.024 um, pitch 0.048 um, minimum area
0.002 um2, wide spacing 0.072 um, the end-of-line keep-out, the via landings
on the pin layer) and gives every signal pin a region: the pin at the length
that the minimum area needs, rounded to the pitch (0.096 um, was 0.192), and
0.144 um beyond its inner end (landing 0.054 plus 0.072, rounded) and 0.072 um
to each side. Before global routing the tile's flow blocks the via layers over
each region and every track of the region but the pin's own, so the tile's
wires keep out. The abstract is written with every obstruction taken out
first, and ``flow/scripts/abstract_pin_access.py`` opens the regions in the
merged obstructions and fails where a layout shape lies in a region off the
pin's track, where an obstruction covers a pin, or where a shape is under
neither.

====  =====  ==============================================  =========================
run   time   change                                          result
====  =====  ==============================================  =========================
1     09:05  first regions, pins 0.048 um long by a slip     global route +1.1 / hold
                                                             +0.8 ps
2     09:13  pins 0.096 um                                   route: 32 router markers,
                                                             ``RCX-0577`` (12 chain nets
                                                             short to VSS), stage failed
3     09:17  M5 strap offset 0.30 -> 0.47 um                 0 markers, routed +9.6 ps,
                                                             hold +5.0 ps
top   09:35  the top's flow on run 3's views                 0 router markers at tile
                                                             pins (T: 15), ECO +5.3 ps,
                                                             hold +7.0 ps
====  =====  ==============================================  =========================

Run 2 failed because the first M5 strap pair at the west edge (centre 0.300 um)
has M4 landing pads at x = 0.248 to 0.352 um on every VSS rail, and a chain wire
whose track meets a pad could not leave its pin along the track, since the
region allows no via up to x = 0.240. The straps moved to an offset of 0.47 um,
0.18 um clear of the regions. Sign-off's routing check on the top of 09:35
(``signoff run signoff/pfe_top.toml --only routing``, folder
build-tilepins/signoff-top-routing): ``PASS routing 6 of 6 items passed``.
The abstract check was seen to fail on three bad inputs (a region 1 um deeper,
a pin moved by one track, a region left out).

The tile was then built by the committed flow (``make ci-tile``, 09:40 to
09:43, 6 threads): routed +9.6 ps at SS, TNS 0, hold +5.8 ps, 0 router
markers, utilization 67.9%, SLVT 8.5%, 48,955 cells, final.def sha256
fe29d380. Its whole sign-off (``signoff run signoff/pfe_tile.toml -j 4 --out
build/pfe_tile/signoff``, 09:47 to 10:09):

.. code-block:: text

   SIGNOFF PASS pfe_tile: 28 passed

=================================  ===============  ===============
figure                             before (07:44)   after (10:09)
=================================  ===============  ===============
setup slack, SS                    +13.1 ps         +12.2 ps
hold slack, FF                     +6.1 ps          +4.7 ps
static drop                        0.94%            0.95%
clock skew, port register skew     22.3, 9.3 ps     29.3, 15.0 ps
power (workload, TT)               35.1 mW          35.4 mW
die area                           12,386.8 um2     12,386.8 um2
=================================  ===============  ===============

Seventy south pins moved in x, most by one M5 track, because they step over
the moved straps; the chain pins and ``clk`` kept their places. The LEF is
95dbbd73 (md5). Hold fell to +4.7 ps, so the top's flat timing should be
watched, since hold inside a block reads a few ps worse there.

Flat timing reference and shipped constraints
---------------------------------------------

Run T's flat timing of both levels missed at the ports by 19.0 ps (setup, SS,
84 ends) and 21.7 ps (hold, FF, 99 outputs). The cause was the reference: the
flat run took the mean clock arrival over the tiles' registers too, while the
port budgets count from the top's own flops (SRAMs and tiles left out), as
sign-off does. With that reference the flat run equals sign-off.

Two more differences showed on the way. The flow's SPEF (the layout tool's
extraction) is not sign-off's, which extracts in OpenROAD with the kit's rules
and the cut resistances of the platform: with the flow's SPEF the input setup
slack read 0.70 ps against sign-off's 3.67, and the mean arrival at SS 7 ps
earlier. ``flow/scripts/extract_spef.tcl`` reproduces sign-off's SPEF byte for
byte (top 43 s, tile 60 s), and the hand-off SPEFs and the flat run now use
it. And the two timers read ``-reference_pin`` differently: for an output's
maximum delay the layout tool takes the reference register's early arrival
with a common-path credit, OpenSTA its late arrival, 37 ps apart on
``nl_up``. The shipped SDCs therefore hold figures per corner, the early and
late arrival of the flop nearest the mean, written by
``flow/scripts/ship_sdc.tcl``; their reference registers equal sign-off's at
every corner of both levels.

Flat timing of run T with the new reference (``make flat-timing``, 21 s a
corner):

=======  ==============  ==============  ===================================
corner   setup           hold            ports against sign-off
=======  ==============  ==============  ===================================
SS       +3.8 ps         +17.0 ps        within 0.24 ps
FF       +149.0 ps       +5.7 ps         within 0.10 ps
=======  ==============  ==============  ===================================

No path failed at a port or between the levels, so nothing needed a layout
change. The flat stage now compares its port slacks with the sign-off run of
the same layout and fails beyond 1 ps; it was seen to fail on ports 2 ps off,
another layout's report and a missing report (tests/flow_checks, 103 passed,
0 failed).

The views read back
~~~~~~~~~~~~~~~~~~~

``make views-check-tile`` and ``make views-check-top`` read each level's
netlist, SPEF, Liberty and shipped SDCs in a fresh session and compare the
port slacks with that level's sign-off, at every mode and corner. On run T and
the tile views of that day all 12 sessions passed with differences of
0.00 ps. Shift mode first gave 14,956 unconstrained endpoints in the tile: the
kit's clock-gate Liberty carries a condition on its clock arc under which
OpenSTA passes no edge while SE is 1. The check reads run-time copies of the
kit's sequential Liberty without that condition, as sign-off does. The check
was seen to fail on a constraint naming a missing port, a reference shifted by
50 ps, outputs without delay, parasitics missing 17 loaded nets, another
layout's sign-off and a corner without figures.

The top's placement check
-------------------------

Sign-off's placement check gave no verdict on the top (``vector::_M_range_check
(1190 >= 523)`` in OpenROAD's check_placement), because the top had no row
across the height of a tile row. On run T's final.def, rows at every height
that had none (3,396 pieces in the tile channels and side margins, at least
5 um long and 2 um from the tiles) made check_placement return clean.
``flow/pfe_top/power_grid.tcl`` now makes these rows after the grid, under
hard placement blockages, so that no cell and no filler lands there (without
the blockages the filler placer put 31,676 fillers in them), and they get no
rails.

=========  =====  ========================  =================================
run        time   change                    result
=========  =====  ========================  =================================
BASE       09:17  committed scripts         clock tree -30.0 ps, global route
                                            -3.7 ps / hold +3.0 ps, overflow
                                            1,678 (as run T)
ROWS       09:29  rows under blockages      ECO +5.6 ps / hold +8.1 ps,
                                            overflow 1,895 at global route,
                                            16 router markers; placement
                                            check ``PASS 4 of 4``
=========  =====  ========================  =================================

On ROWS, ``signoff run signoff/pfe_top.toml --only placement`` (folder
build/pfe_top/signoff-placement-rows) passed and printed that nothing failed
under the pending row, and ``--only routing`` passed 6 of 6. An earlier try
(run D of 12-23) had kept rows in the channels without blockages, and cells
filled the channel between tiles 5 and 4, which then did not route.

Four-state reset check
----------------------

The tile's and the top's routed netlists now run in the four-state simulator
from an unknown state, with each reset at its minimum length
(``make reset-check-tile``, ``make reset-check-top``; tests/reset_x). The
check fails if a control output (valid, ready, credit, up, acknowledge) is
unknown or wrong after reset. It first ran at 09:12 and found a fault of the
specification: with both resets asserted together at their minimum lengths,
``ie_in_ready`` was unknown from clk edge 13 on whenever the first cfg_clk
edge came 2.2 to 4.9 ns after the assertion (it passed at 0.2 to 2.0 ns). The
clk side of the register handshake is cleared only through ``cfg_rst_n``'s
synchronizer and a second one in clk (2 cfg_clk edges, then up to 3 clk
edges), and it was still unknown when the clk-domain logic left reset at the
fourth edge after ``rst_n`` rose. An access with unknown fields then reached
CTRL, and the controller's phase went unknown at edge 13. In silicon the
handshake's power-up state could perform one register access with random
fields.

A sweep of ``rst_n``'s length with both resets together showed the need:

================  =================================================
rst_n low         result over the cfg_clk phases tried (0.2-5.0 ns)
================  =================================================
9 clk cycles      fails from 3.0 ns
10                fails from 4.0 ns
11                fails from 4.5 ns
12                fails at 5.0 ns
13 and 14         passes at every phase
================  =================================================

The interface now gives a power-up rule (*Elvan-PFE interface*, "Resets"):
both resets asserted together, ``rst_n`` low for at least 8 clk cycles and at
least 3 cfg_clk cycles after ``cfg_rst_n`` falls (21 clk edges), which leaves
margin over the 13 measured. The RTL is unchanged. With the rule the top's
check passes at ten cfg_clk phases, and its run at the old 8-cycle length
fails as it must (204 errors, the first ``clk edge 13: unknown ie_in_ready``).
Each check fails on a netlist with one flop's reset cut
(``tests/reset_x/cut_reset.py``): the tile's ``rt_valid`` (1 error) and the
top's ``cfg_ack`` (30 errors). The tile runs in 6 s (3 runs) and the top in
about 65 s on a free core (16 runs).

What the check does not cover: with idle inputs only X that reaches a judged
output is seen. A sweep of single-flop reset cuts in the tile found 1 of 98
with idle inputs and 41 of 98 with a short batch after the reset; the 57 it
misses are the entries' valid bits (PARAM clears them), the accumulators (LOAD
clears them), the slots' fresh bits, flops that take a reset neighbour's
value in one edge, and kind fields. The top runs no traffic, and its internal
flops were not swept. The simulation has no delays.

The top's added cells
---------------------

The top's flow takes 20,254 synthesized cells to 41,539 (run T), against the
specification's estimate of about 25,000 of its own. ``make cells-top``
(``flow/scripts/added_cells.tcl``) now counts every cell by class and by the
stage that added it, the SLVT cells by stage and by the setup slack through
them, and the hold buffers by mode and path. It fails when a stage's DEF lists
another number of components than it read, and was seen to fail on a
floorplan DEF with one component line removed. In run T:

* setup repair added 13,380 buffers and clones, 11,695 of them in the
  timing-driven global placement, whose virtual repair the flow kept;
* hold repair added 5,297 buffers: 2,410 on scan links between flops of
  different clock leaves (every one of the 820 scan inputs under 5 ps of hold
  slack before repair joined two leaves), 807 on the link inputs (6.2 an
  input) and 742 on the engine inputs (5.0), where the minimum input delay of
  0 counts from the mean register and the link strip's gated branch came
  60 ps late;
* 8,670 of the 9,500 SLVT cells had more than 30 ps of setup slack through
  them.

Experiments from run T's placed database (4 threads, cores 1 to 4) sorted the
causes:

=====  ================================================  ==================================
run    change                                            result
=====  ================================================  ==================================
b0     committed scripts, as the base                    clock tree +0.5 ps
e1     ``-few_cells`` in placement and tree repair       tree 175 ps longer, clock tree
                                                         -49.6 ps / TNS -921 ps; dropped
e2     tree repair LVT first, then SLVT                  clock tree -4.8 ps, 145 VT
       ``-few_cells``                                    swaps (b0 1,731)
e3     e2 and scan leaves ordered by clock               hold buffers 3,330 (e2 3,576):
       arrival                                           small gain, not taken
e4     e2 and hold repair with the kit's delay           2,189 hold buffers (-39%), but
       cells (HB1 to HB4), SLVT barred                   its detailed route left shorts
                                                         (``RCX-0577``, 16 nets)
e5     e4 and delay cells in the global route's          1,286 hold buffers there
       repair                                            (1,200), setup -33.4 ps; dropped
few    whole flow with ``-few_cells``                    clock tree -77.8 ps / TNS
                                                         -3,690 ps: too weak; stopped
=====  ================================================  ==================================

The steps tried: the tree's repair takes LVT first and SLVT after; hold repair
at the tree uses the kit's delay cells with SLVT barred; ``scan_en`` gets a
hold false path while it is free (13 hold buffers sat on its tree in run T,
which no mode times); the ECO recovers SLVT on the extracted layout (an SLVT
cell goes to its LVT twin where the slack through every pin stays above a
margin, in rounds, and goes back where a path falls under the ECO's margin);
and the ECO trims hold buffers that no end needs (from each end under the
setup margin back, and then every hold buffer whose ends keep the hold margin
without it).

=============================  ======  ======  ======  ======  ======  ======
figure                         T       U       V       W       X       Y
=============================  ======  ======  ======  ======  ======  ======
cells                          41,539  40,388  40,346  38,113  38,105  38,935
hold buffers                   5,297   4,131   4,089   1,856   1,848   2,678
hold buffers on scan links     2,410   2,138   --      942     942     1,565
hold buffers, link inputs      807     622     --      403     399     476
SLVT share                     22.9%   3.3%    3.5%    2.8%    2.7%    2.7%
flow setup, SS (ps)            +5.6    +1.2    +5.1    +6.0    +4.9    +6.4
flow hold, FF (ps)             +5.4    +3.5    +3.5    +3.7    +3.7    +3.7
sign-off setup, SS (ps)        +3.7    -1.4    +2.0    +1.4    +10.8   +8.8
sign-off hold, FF (ps)         +5.6    +3.3    +3.3    +0.3    +0.3    +3.4
port register skew (ps)        34.8    --      35.1    35.3    35.1    --
=============================  ======  ======  ======  ======  ======  ======

T is the committed run at 8 threads. The other columns are runs from
synthesis (U) or from U's routed database (V to Y) with the scripts of that
step, on run T's tile views, at 4 threads; sign-off's figures are
those of ``signoff run signoff/pfe_top.toml --only slack,clocks,electrical``
on the run (T: the whole run). The steps:

* U (09:48): tree repair LVT then SLVT, delay cells for hold, ECO SLVT
  recovery. Sign-off failed setup by 1.4 ps at ``nl_rx_data[32]``: the link
  inputs' hold padding, put in on estimated wires, left 11 cells between the
  port and the register. The ECO repairs with buffer removal off (for the port
  buffers), so it never took a hold buffer out.
* V (10:03): the ECO trims hold buffers back from each end under the setup
  margin (42 on 36 ends). Sign-off passed.
* W (10:22): the trim takes every hold buffer whose ends keep the hold margin
  plus 2 ps without it (2,283 out). Sign-off's hold fell to +0.3 ps at
  ``nl_rx_data[85]``: the ECO had picked its reference register before it
  read the parasitics, 6.6 ps off sign-off's.
* X (10:36): the ECO reads the constraints after the parasitics. Hold stayed
  +0.3 ps at ``nl_rx_data[46]``, where the two extractions differ by 12.6 ps
  on one clock leaf and the trim had left the end at its margin plus 2 ps.
* Y (10:55): the trim keeps the hold margin plus 8 ps. Sign-off's slack
  passed with +8.8 ps and +3.4 ps.

Y keeps the clock levels within the limit of 37 ps (SS: tile to tile 15.6 ps,
tile to top flops +16.2, tile to SRAMs +27.4; FF: 11.9, +23.8, +31.4), its flat
timing meets (SS +8.0 / hold +20.1 ps, FF +121.4 / hold +2.7 ps), and the
top's cells are 38,935 against run T's 41,539. Most of the remaining added
cells are setup repair of the global placement (13,360), which the runs above
did not change.

On the tile views of 09:46 the same flow failed at first (run NEWVIEWS,
10:25, without these changes): clock tree hold -17.2 ps, global route -94.9 ps
/ TNS -5,370 ps / hold -11.0 ps, overflow 2,012. The tree builder had placed
the link strip's clock buffers just outside its fence (x = 302.5 and 438 to
441 um against 303.07 to 436.34 um), so leaves drove their flops from up to
80 um away and ``rx_data_q`` clocked about 135 ps after the mean at FF. A step
after the tree that moves every clock buffer whose loads all lie in one region
into that region, at the middle of its loads, cured it (run MERGED2, 10:30: 109
buffers moved, clock tree +1.5 / hold +5.4 ps, global route -26.0 ps / hold
+7.7 ps). MERGED2 routed with 0 router markers, but the ECO's new trim failed
there: its reroute left one marker over ``u_tile_5`` (``DRT-9910``) and the
extraction stopped (``RCX-0577``). The committed ECO on the same routed
database closed at +5.3 ps / hold +3.3 ps with 0 markers, and sign-off's
routing and placement checks passed on it.

The final flow therefore keeps the first three steps and the strip step in
the clock tree stage, and the committed ECO. The ECO's SLVT recovery and hold
trim (runs U to Y) are not in it: the trim's reroute failed on the new tile
views, and there was no time to mend it and run again. The top's flow now runs
at 4 threads, the setting at which MERGED2 closed.

Shared scan scripts and CI
--------------------------

The top's scan stitch and reorder repeated the tile's code. The procedures now
stand once in ``flow/scripts/scan_stitch.tcl`` and
``flow/scripts/scan_reorder.tcl``, and each level keeps only its own order:
the tile's strips and serpentine, the top's serpentine over 10.8 um bands with
eight pieces behind tile 7 and the cfg_clk chain. From the same databases the
old and the shared scripts gave identical stitched and clock-tree DEFs for the
tile (leaf links 8,053 to 3,527 in both), and for the top an identical global
placement, the same pieces and leaf links 7,338 to 2,207, with one pin order
changed on one net. The top's scan flush passed on ROWS (9 chains, 24,576
shifts, 0 errors) and its cut chain failed (6,155 errors on chain 3). A
search for repeated code finds no pair left among the scan scripts.

``make ci`` now runs its steps in three lanes side by side, each on its own
cores, with the two reset checks after each level's flow; the layouts are
unchanged, since every flow keeps its committed thread count.

Final top run
-------------

Run Z (build/pfe_top, 12-24 12:49) is the release layout of the top: the
committed flow at 4 threads, with the clock tree stage of MERGED2 (the strip
step, tree repair LVT first, hold repair with the kit's delay cells, the hold
false path from ``scan_en``) and the committed ECO, on the tile views of
09:46. A clean clone's build gave the same layout byte for byte (final.def
md5 25390654). The flow's figures on its extraction:

=================================  ===============  ===============
figure                             run T            run Z
=================================  ===============  ===============
setup slack, SS (flow)             +5.6 ps          +5.3 ps
hold slack, FF (flow)              +5.4 ps          +3.3 ps
router markers                     15               0
top cells (without taps)           41,539           39,422
SLVT share                         22.9%            12.9%
utilization, routed                63.4%            63.3%
clock levels, SS: tile to tile,    10.6, +5.3 ps    10.8, -1.8 ps
tile to top flops
clock levels, FF                   8.0, +14.9 ps    8.1, +15.5 ps
port registers, farthest from      -31.6 / +29.4    -21.8 / +12.1
the mean, SS / FF (limit 37 ps)    ps               ps
die area (goal 196,630 um2)        196,624 um2      196,624 um2
=================================  ===============  ===============

Equivalence of the routed netlist with the RTL: EQUIVALENT. The scan flush of
all nine chains passed (0 errors), and its cut copy failed with 6,155 errors
on chain 3. The chains are as in run T (12,272 to 12,280 flops, and 74 on
cfg_clk).

Cells by class (``make cells-top``), run T against run Z:

=================================  =======  =======  ========  ========
class                              T        Z        T SLVT    Z SLVT
=================================  =======  =======  ========  ========
synthesized                        20,254   20,000   3,956     2,357
port buffers                       566      561      566       560
slew, capacitance, wire length     601      440      219       95
setup repair, buffers and clones   13,380   13,222   4,165     1,472
setup repair, restructured logic   535      887      312       386
tie cells                          15       15       0         0
clock tree                         890      839      0         0
hold buffers                       5,297    3,458    282       203
ECO limit buffers                  1        0        0         0
all                                41,539   39,422   9,500     5,073
=================================  =======  =======  ========  ========

=================================  =======  =======
hold buffers by path               T        Z
=================================  =======  =======
flop to flop SI (scan links)       2,410    1,781
link port to flop D                807      408
engine port to flop D              742      251
flop to SRAM                       571      649
tile pin to flop D                 436      97
scan_en to SE and gates            13       4
functional mode, shift mode        2,829,   1,655,
                                   2,435    1,794
=================================  =======  =======

The hold buffers fell by 1,839, most on the link and engine inputs and at the
tile pins, and the SLVT share by 10 points. The global placement's setup
repair (12,652 buffers and clones in run Z) is still the largest class, and the
top's cells stay far over the specification's estimate of about 25,000.

The whole sign-off of run Z (``signoff run signoff/pfe_top.toml --record``,
build/pfe_top/signoff, 13:31-14:09, -j 7): SIGNOFF OPEN pfe_top, 28 passed; open: lvs (the wells item, a 'tool:' row). Setup +5.3 ps (SS), hold +4.0 ps
(FF), shift setup +180.5 ps, port skew 22.8 ps of 37.0, clock skew 56.0 ps, clock
slew 33.6 ps, drop 1.53 % (10.7 mV), power 433.7 mW, DRC 0, routing 6 of 6,
placement 4 of 4, coverage 99.8 / 99.8 %, mutants 28 of 30 and 18 of 20 (survivors 9,
18, 90 and 106 in the check's notes), die 196,624 um2 (goal at most 196,630).

A dry run of ``make ci`` from a clean clone of 431aaa6, in three lanes, took
1,764 s: 9 steps passed and flow-top failed, on the early run's tap rule for
the new empty rows, which the pending row ``early/pfe_top:placement:tapped_rows``
now lists.

Checks after the whole sign-off of run Z
----------------------------------------

Run after the top's whole sign-off (12-24 14:10-14:21, ``make flat-timing
views-check-top reset-check-top``), on run Z and the tile layout of 09:41:

- Flat timing of both levels (both final netlists, sign-off's extraction):
  SS setup +5.4 ps, hold +11.9 ps; FF setup +156.4 ps, hold +4.0 ps; 0
  failing ends. Register to register: SS setup +18.3 ps, FF hold +4.0 ps.
  Worst port slacks against the top's sign-off: within 0.38 ps at SS (input
  hold 47.58 against 47.96 ps) and 0.13 ps at FF.
- Read-back of the views (``views-check-top``): 6 of 6 mode and corner
  sessions pass, every worst port slack equal to sign-off's within 0.01 ps.
  The tile's (``views-check-tile``, 13:45): 6 of 6 pass.
- Four-state reset check: top 16 runs in 23 s, all power-up runs pass,
  ``below_power_up_minimum`` (204 errors) and the cut copy (30 errors) fail as
  they must; tile 3 runs, the cut copy fails as it must.
- ``signoff run signoff/pfe_tile.toml --release`` on the tile (from 14:13,
  build/pfe_tile/signoff-release): SIGNOFF PASS pfe_tile, 28 passed (rc 0, 14:28). The top's
  release run was not made: its whole run is OPEN (lvs wells, a 'tool:' row),
  and the release bars allow nothing open.
- ``make signoff`` from a clean checkout was not run in this session. The
  clean clone of the CI dry run rebuilt both layouts byte for byte (tile
  final.def 16e8127c, top final.def 25390654).
