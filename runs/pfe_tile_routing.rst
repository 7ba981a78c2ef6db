Tile back end: scan chains, clock tree and routing
==================================================

These runs take the placed ``pfe_tile`` through scan stitching, the clock tree,
global and detailed routing, fill, the GDS and the views for the top, with
``make ci-tile`` on 8 threads. The netlist is the same in all of them (41,743
cells, 11,115 flops; RTL at 7cdb6a7, and 72886b2 synthesizes to the identical
netlist). From the clock tree on, every session loads the SS and FF corners,
repairs setup and hold together and times with propagated clocks.

Stages
------

The figures of the last run (00:42), from the logs of each stage. Slack is the
worst over both corners, in ps. Before detailed routing the wires are estimates
(placement or global routes); after it they are extracted with the kit's rules.

============================  =======  =====  ======  ===========================================
stage                         WNS      TNS    hold    notes
============================  =======  =====  ======  ===========================================
placed (SS, ideal clock)      +27.1    0      +8.1    utilization 64.0%, SLVT 7.4%
clock tree, before repair     -3.9     --     -35.5   1,564 LVT buffers, latency 240 to 251 ps,
                                                      skew 10.6 ps, slew at registers 39 ps
clock tree, after repair      0.0      0      +6.1    2,982 hold buffers, utilization 67.3%
global route                  -4.1     -19.5  +1.9    45 tracks over capacity
global route, after repair    +1.4     0      +2.8    41 tracks over capacity, 613 hold buffers
detailed route, extracted     +11.6    0      +5.3    0 markers, 0 wiring faults, 279,991 um,
                                                      utilization 67.8%, SLVT 9.6%
============================  =======  =====  ======  ===========================================

The whole flow from an empty build folder took 3 min 0 s at 23:47; detailed
routing takes 4.6 s of it. The early sign-off run and the equivalence jobs are
most of the rest.

Scan chains
-----------

The chains are stitched after the first global placement: the flops are cut by
x into eight strips of equal count, and each chain runs up the west half of its
strip and back down the east half, so both its ends lie near the scan pins on the
south edge. Every chain has 1,389 or 1,390 flops. SDFH has only QN, so each flop
inverts the chain; the flush test reads the polarity from the chain's length.

The first routed run (22:59) needed 6,181 hold buffers, 12% of the cells. We
traced the scan links in that netlist: of the links between two flops on the same
leaf clock net none had a hold buffer (3,147 links), while 5,298 of the 7,960
links between two leaves had one. So the clock tree stage now regroups each chain
by leaf clock net before hold repair. Gathering a leaf's flops from the whole
chain cut the hold buffers to 2,145, but the links grew: wire 310,307 um against
269,331 um, sign-off's power 35.3 mW against 33.2 mW, and the static drop rose
from 0.92% to 0.97% against the tile's 1% limit. Gathering them only within a
window of 64 flops of the location order gave the last run:

=====================  ===========  ==============  ================  ===========
regrouping             leaf links   hold buffers    wire um           routed WNS
=====================  ===========  ==============  ================  ===========
none (22:59)           7,957        6,181           269,331           +11.3
whole chain (00:18)    1,708        2,145           310,307           +10.3
window of 256          2,535        3,017           283,099           +8.4
window of 64 (00:42)   3,446        3,595           279,991           +11.6
=====================  ===========  ==============  ================  ===========

The first row was repaired with no setup margin, the others aim 10 ps beyond
zero at the clock tree and at global routing (neither reaches it). The window of
64 keeps most of the wire and still takes 2,600 buffers off. The
window runs were made in a scratch build folder; only the last row went through
sign-off (*Tile sign-off*).

The flush test (``make scan-test-tile``) simulates the routed netlist with the
kit's cell models in four states: all eight chains shift 2,796 cycles of random
data from an unknown state, and 11,261 bits are checked at ``scan_out`` with 0
errors. The same run on a copy in which the first flop of chain 3 takes a
constant on SI fails with 710 errors, as it must; both runs are part of every
``make ci-tile``.

Global routing
--------------

Global routing ends with about 40 tracks over capacity on 0.1% of the die, all of
them horizontal, in the lowest M6 corridor (y from 10.1 to 20.2 um) around the
middle of the south edge. There the 136-bit chain record runs from the west
edge's input registers to the east edge's output registers and crosses the
return port's 81 wires to the south pins and the root of the clock tree, and M6,
the corridor, is not the tile's to use. The router's report of the tightest spot
is ``(47.9, 16.0) (50.2, 18.2) um: 105% of what detailed routing can fill``. The
detailed router cleared it with no marker left, so we let it stand; it is the
first place to look if the RTL grows.

Checks seen to fail
-------------------

* The chain check (in the reports of every stage) on the routed database with
  one flop's SI tied to its own QN: ``lies on two chains or a loop; chain 2 does
  not start at scan_in[2]; 893 of 11115 scan flops lie on no chain; chain
  lengths run from 497 to 1390``.
* The wiring check of ``route.tcl`` on the routed database with one net's wires
  removed: 6 faults.
* The routed reports with a hold goal of 100 ps: ``FAIL: hold slack 3.6 ps misses
  100 ps``.

What is open
------------

* The global routing overflow above.
* The edge rows' supply rails reach half their width beyond the die, since the
  core fills the die (``GRT-0041`` warnings); sign-off's routing check looks at
  signal wires only and passed.
* Hold repair still adds 3,595 buffers in all, most of them on scan links between
  two leaves.
