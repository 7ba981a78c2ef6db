Top clock tree and routing at full size
=======================================

These runs take the placed ``pfe_top`` through its clock tree, global and
detailed routing, fill, the final netlist and parasitics, the merged GDS and flat
timing of both levels, with ``make route-top``, ``make reports-top``, ``make
gds-top`` and ``make flat-timing`` (4 threads on cores 5 to 8). From the clock tree
on the slow (SS) and the fast (FF) corner are loaded together, so that setup is
repaired at SS and hold at both. Slacks of the routed top are on its extracted
parasitics (the kit's extraction rules), with the tiles by their Liberty views.
The tile's views came from its own flow and changed between runs: runs A and B
used those of 22:59 (LEF 96ca7b88aa7c), run C those of 00:16 (1cd38b9989da), runs D
to G those of 00:39 (f7617c706d2f); all are views of the routed tile. Run G is the
the last of 12-23, and the one that sign-off judged that day (*Top sign-off runs*).
The runs of 12-24 (H to T, next section) changed the power grid, the clock
tree, the scan chains and added an ECO stage; run P, rebuilt exactly as run T
from synthesis by the committed scripts, is the layout of the whole sign-off.
The sections after it describe run G. The SRAMs have a typical timing view only,
so every figure that passes through an SRAM is an estimate.

Runs of 12-24
-------------

These runs used 8 threads on cores 3 to 10 (``make ci-top gds-top flat-timing``),
RTL at 2a1f879, and the tile views of the signed-off tile (LEF 6d9c7366) but for
runs O, Q and R, which used the abstract with open pins (LEF 43b4364a). Slack is
the flow's own, on the extracted layout after the stage named; markers are the
router's own check.

===  =====  =====================================  ========  ========  =======  =======  =====
run  time   change                                 clock     global    ECO,     hold     router
                                                   tree      route     setup    (ECO)    markers
===  =====  =====================================  ========  ========  =======  =======  =====
H    03:18  M7 straps every 5.4 um, port buffers   --        --        -69.0    +4.6     24
            kept, gate moves one level, chains     (routed,
            regrouped by leaf, ECO stage           no ECO)
J    03:37  stitch serpentine turned at every      -6.6      -29.6     +5.3     +6.3     16
            band with flops; port registers
            moved to nearer leaves
K    03:48  the regrouping keeps each piece's      +0.8      -90.4     -10.1    +6.0     16
            last flop (J broke equivalence)
M    04:18  repair of the global route kept        --        -32.8     +5.9     +5.0     16
            incremental; slew step in the ECO
N    04:43  port registers moved from 15 ps        -30.0     -3.7      +5.6     +5.4     15
            off the mean
O    05:08  N on the open-pin tile abstract        --        --        -20.8    --       0
Q    05:51  clock buffers of a strip's loads       +2.0      +0.8      +6.1     +4.7     0
            join the strip (open-pin abstract)
R    06:03  Q with a channel-mouth buffer for      +2.0      +0.8      +6.2     +4.7     0
            long crossings
S    06:36  Q's scripts on the merged abstract     +1.1      -93.8     +5.2     +6.5     17
P/T  05:15  N with the final scripts; T (06:45)    -30.0     -3.7      +5.6     +5.4     15
            rebuilt it from synthesis
===  =====  =====================================  ========  ========  =======  =======  =====

What each change answered, from the reports of the run before it:

* Drop: sign-off's solver draws each tile's current at the middle of each of its
  M6 supply pins, and the 0.288 um pins (1.32 ohm/um) carried it up to 6 um to
  the nearest M7 strap; most of run G's 2.72% lay there. M7 allows no strap wider
  than 0.544 um, so the top now has a VDD and a VSS M7 strap every 5.4 um. Where a
  channel's M6 strap runs into a tile pin under an M7 strap, the core and tile
  grids both put a V6 array on the crossing, 8 nm apart (run H's 8 V6 markers);
  the grid script removes the smaller one. Drop in sign-off: 1.51% VDD, 1.48%
  VSS (run P).
* Port skew: a late clock gate moves one level up only (two overshot in run G),
  and a port register more than 15 ps from the mean clock arrival moves to a
  leaf within 30 um that is nearer the mean. Run P: 32.9, 34.5 and 34.8 ps at
  SS, TT and FF against sign-off's 37.0 ps.
* Hold buffers: the top's chain pieces are regrouped by leaf clock net within
  windows of 64 flops, as in the tile (links between leaves 7,430 to 2,221), and
  the stitch's serpentine turns at every band that holds flops (run H had a 450 um
  link). The top has 41,539 cells in run P against 44,453 in run G.
* The ECO stage reads the routed layout's extraction at both corners, repairs
  setup and hold with the layout tool's repair on extracted wires (a hand-made
  sequence had its setup repair taken back), then gives each pin over a
  library slew limit a larger driver or a buffer, and routes again.
* Open-pin abstract (runs O to R): with it the top routes with no router marker,
  but sign-off's routing check finds 2,014 end-of-line markers at the inner end
  of each lengthened tile pin (run R: 1,234 on M4, 780 on M5), where the
  obstruction of the same wire starts flush. So the committed flow keeps the
  merged abstract, and run P is the layout signed off. Run R's clock-tree change
  (strip buffers joining their strip: the link strip's receive branch came 71 ps
  wide in run O because the tree builder left its buffers outside both ends of
  the strip) met every sign-off check but routing on the open-pin abstract
  (setup +5.9 ps, hold +5.3 ps, port skew at most 29.8 ps, SLVT 13.2%), but on the
  merged abstract (run S) its global route ended at -93.8 ps and its SLVT share
  at 30.4%, over the 25% limit; it is not in the committed scripts.

Run P at the end of the ECO: setup +5.6 ps at SS, hold +5.4 ps at FF, 0 failing
ends, 41,539 cells, 22.9% SLVT, utilization 63.4%, 15 router markers, all at tile
pins (listed). Its clock levels on the extracted layout (``make reports-top``):

.. code-block:: text

   SS: tile to tile 10.6 ps, tile to top flops +5.3 ps, tile to top SRAMs +16.1 ps
       port registers: 530, the farthest -31.6 ps from the mean (rx_data_q[116])
   FF: tile to tile  8.0 ps, tile to top flops +14.9 ps, tile to top SRAMs +22.2 ps
       port registers: 530, the farthest +29.4 ps from the mean (rx_valid_q)

Flat timing of run P (both levels' netlists and parasitics, each tile copy by
``read_spef -path``): register to register setup +8.2 ps and hold +18.3 ps at SS,
setup +251.6 ps and hold +5.4 ps at FF. The ports miss: setup -19.0 ps at SS (84
ends) and hold -21.7 ps at FF (99 output ports), because the flat run takes the
mean clock arrival over the tiles' 89,000 registers too, which come 5.3 ps (SS)
and 14.9 ps (FF) after the top's flops; both misses are listed.

The picture of the routed top in runs/ is that of run P.

Clock tree
----------

The tree builder makes the register tree of ``clk`` (the top's 9,274 flops, 89
clock gates and 16 SRAMs) from the clk pin, with the tiles' clk pins taken off the
net while it works, and the small tree of ``cfg_clk`` near the west edge. The
tiles get a tree of our own (``flow/pfe_top/clock_tree.tcl``): a spine of BUFx12
buffers from the clk pin along the band's centre line (y = 164.7 um) to the middle
of the tile columns (x = 298.5 um), one buffer at each half of the columns, one
on the centre line at each column (x = 79.2, 225.4, 371.6 and 517.7 um), and from
there a BUFx6 beside each of the column's two clk pins, 64 um up and down. The
upper and the lower tile of a column share that column's buffer, since the lower
row is turned by 180 degrees. Delay cells (BUFx4) then go in front of the
register tree's root or the tiles' tree until the top's flops and the tiles'
registers are within 15 ps. A tile register's arrival is the top's arrival at the
tile's clk pin plus the mean of the earliest and latest insertion in the tile's
Liberty (its clock tree path tables), read at the pin's slew.

Three other ways were tried first and dropped, each on the same placed top:

==========================================  ===========================================
way                                         result
==========================================  ===========================================
tree builder on the whole clk net,          1,501 buffers, depth up to 23; top flops
tiles and SRAMs as sinks                    424 to 788 ps, tile pins 445 to 473 ps
tree builder only on the register net       gated branches not balanced, 80 to 175 ps
and the 89 gate outputs (-clk_nets)         behind their gates; WNS -90 ps, hold -91 ps
                                            after repair
our spine built first, the tree builder     it kept our buffers but left the 1,218
after it                                    sinks at the middle unbuffered (9.8 ns slew)
==========================================  ===========================================

After the balance the script looks at each clock gate's registers: a gate whose
registers arrive more than 30 ps after the mean of the top's flops takes its clock
from one level higher in the register tree, while that brings them nearer the mean
and until they are within 15 ps. In run G this moved one gate, that of the link
strip's receive registers, twice: from +48.7 ps to +18.0 and then to -10.8 ps
(estimate). Run F moved every gate over 15 ps, 13 moves; the gates that joined the
upper nets loaded them, and the integration engine's output registers lost 35 ps.

The register tree is built without timing (``-no_timing``): in the timing-driven
mode it delayed the link strip's registers on the north edge by up to 150 ps, and
its latency was 90 ps longer. Its skew stays about 120 ps, most of it between the
clock gates' branches. The link strip's branch (``u_link_rx.u_rx_gate``) runs over
long wires to the north edge, so its share of wire delay is larger than the other
branches': it comes 32 ps early against the mean at SS and 40 to 54 ps late at FF.
That corner-dependent skew is behind the worst setup paths below.

``make reports-top`` measures the levels on the extracted layout, at each corner in
a session of its own (``flow/pfe_top/clock_report.tcl``). Run G, SS:

.. code-block:: text

   tile         clk pin      slew  insertion  insertion    registers
                                    earliest     latest         mean
   u_tile_0       316.6      22.8      188.5      224.2        522.9
   u_tile_3       304.8      22.2      188.4      224.1        511.0
   u_tile_4       306.5      22.7      188.5      224.2        512.8
   u_tile_7       316.6      22.8      188.5      224.2        522.9

   group                          pins      mean     least   largest
   tile registers (8 tiles)          8     517.7     511.0     522.9
   top flops on clk               9274     521.9     474.9     551.1
   top SRAMs                        16     507.7     495.0     543.8
   top flops on cfg_clk             74     110.0     108.6     111.3

   tile to tile: 11.9 ps between the earliest and the latest tile
   tile to top flops: -4.2 ps (mean of the tiles' registers less mean of the top's flops)
   tile to top SRAMs: +10.0 ps

At FF the same run gives tile to tile 8.9 ps, tile to top flops +14.1 ps and tile to
top SRAMs +21.0 ps. Runs A to C drove both clk pins of a column from one buffer on
the centre line, and the pins saw 51 to 74 ps of slew at SS; the buffers beside the
pins brought that to 22 ps. The tiles in the middle columns (tiles 2 to 5) come
5 to 12 ps before the outer ones, because the spine feeds the halves from the middle.

Runs
----

Every run starts from the committed placement flow. Overflow is the global router's
count of tracks over its adjusted capacity after repair; no gcell edge was short of
real tracks in runs A, B and E. Markers are those of the router's own check after
fill. Area is the top's cells and taps, with the utilization of the whole core.

===  =====  ==========  =======  =======  ======  ========  =======  ============  ===========================
run  time   RTL         WNS ps   TNS ps   hold    overflow  markers  area um2      change
===  =====  ==========  =======  =======  ======  ========  =======  ============  ===========================
A    00:08  443f924     -31.7    -753     +5.5    2,259     0        7,451 (63.4)  first route; one marker
                                                                                   mended by a second pass
B    00:17  443f924     -55.5    -1,550   -2.3    524       2        --            hold repair on the global
                                                                                   routes only
C    00:27  2a1f879     -35.6    -1,351   +0.9    1,097     10       7,526 (63.4)  a buffer beside each tile
                                                                                   clk pin; new tile views
D    00:41  2a1f879     --       --       --      --        --       --            rows kept in the tile
                                                                                   channels: global route
                                                                                   failed
E    00:54  2a1f879     -28.3    -876     -1.7    1,150     15       7,417 (63.4)  scan enable out of setup
                                                                                   during hold repair; chains
                                                                                   behind tile 7
F    01:27  2a1f879     -63.8    -1,759   +1.1    --        17       --            every late clock gate
                                                                                   moved up the tree
G    01:35  2a1f879     -19.3    -295     -1.7    1,151     15       7,482 (63.4)  only gates over 30 ps moved
===  =====  ==========  =======  =======  ======  ========  =======  ============  ===========================

Run G placed at +33.9 ps, reached -18.6 ps after the clock tree, -38.5 ps on the
global routes (hold -1.3 ps) and -19.3 ps extracted, with 34 failing ends and two
hold ends at -1.7 and -1.2 ps. It took 7 min 17 s from the clock tree: 57 s for the
clock tree, 243 s for global routing with repair and 130 s for detailed routing. It
has 44,453 cells without taps, 13.3% of them SLVT, 0 unrouted nets and no slew or
capacitance violation on the extracted layout. The routed top's picture in runs/ is now that
of run 14C (``runs/pfe_top_routed.png``, *Runs of 12-26*); release 1.2's is
``runs/pfe_top_routed_1_2_full.png`` (run 13G; its spare cells in magenta in
``runs/pfe_top_routed_1_2.png``), release 1.1's is
``runs/pfe_top_routed_1_1.png`` and release 1.0's
``runs/pfe_top_routed_1_0.png`` (drawn by ``make reports-top``); in all, as in
run G, the top's M7 buses run
over tile 2 to the north edge and over tiles 5 and 4 to the south edge, where the
tiles leave M7 to the top.

What moved the results
~~~~~~~~~~~~~~~~~~~~~~~

* On the global routes, electrical repair inserted 26,454 buffers in 24,039 nets:
  the layout tool sharpens every net that runs over the tiles against coupling,
  which no limit of the specification asks for. It was stopped after the first
  try, and the global route stage now repairs timing only. On run E's extracted
  layout two pins then broke the libraries' slew limit of 320 ps at SS: tile 3's
  ``ch_out_index[9]`` (338.1 ps) and the buffer it drives (338.6 ps), on the chain
  hop down the east side; run G has none (``reports/final_electrical.txt``).
* Hold repair frees ``scan_en`` so that the shift paths into the scan inputs get
  their hold buffers. Timed against the 740.7 ps clock, the scan enable then
  showed 9,091 setup misses of its own, and hold repair fought them: after the
  clock tree, run C stood at -61.5 ps and run D, on the same floorplan with that
  setup cut for the flow's repair only, at -6.0 ps. Its real timing is that of
  the shift mode at 10 ns, which sign-off checks.
* Run D kept the 6 um row pieces in the tile channels, so that OpenROAD's
  ``check_placement`` could index the rows (see the sign-off record). Cells then
  filled the channel between tiles 5 and 4, and global routing ended at 188% near
  (435, 77) um with 1,186 nets across the south strip under tile 5. The channels
  are wiring only again.
* The hold buffers on each ``nl_rx_data`` input (11 in run E, 234 ps at SS; 9 in
  run G) come from the link strip's branch above: it is late at FF, so the inputs,
  which may change at the mean clock arrival, need padding there, and at SS the
  same padding misses setup. Moving the branch's gate up the tree (run G) took
  9 ps off the worst of these paths and 580 ps off the total.

Worst paths
-----------

Of the 34 failing ends of run G at SS, 26 are ``nl_rx_data`` inputs into
``u_link_rx.rx_data_q``, five are ``ie_out_ready`` into ``u_ie_port.ie_out_data``,
and the rest are the link's ``peer_up_q`` and ``credit_q`` inputs and the receive
gate's enable. The worst:

.. code-block:: text

   400.0  919.4 v input external delay
    22.8  942.2 v nl_rx_data[48] (in)
   ...   (nine hold buffers)
     5.8 1166.3 v u_link_rx.rx_data_q[48]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    55.0 1092.1 ^ u_link_rx.u_rx_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
     9.7 1186.8 ^ u_link_rx.rx_data_q[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -19.3   slack (VIOLATED)

The two hold misses at FF (-1.7 and -1.2 ps) run from ``u_reset_sync.tile_reset_n_q[3]``
to a scan input of ``u_merge.g_fifo[3]`` and between two entries of the link's
force buffer; hold is repaired on the global routes and not again on the extracted
layout.

Flat timing
-----------

``flow/scripts/flat_timing.tcl`` links both levels' final netlists (the top's
``final.v`` and the tile's), reads the top's SPEF and the tile's SPEF for each of
the eight copies by ``read_spef -path``, and times the top's functional
constraints with the clocks propagated through both levels' trees, one corner a
session (``reports/flat/``). It takes about 15 s a corner. Run G:

======  ===============================  ================  ==================  =================
corner  all ends                         failing ends      register to         register to
                                                           register, setup     register, hold
======  ===============================  ================  ==================  =================
SS      setup -41.8 ps, hold +4.3 ps     93 setup          +16.2 ps            +4.3 ps
FF      setup +120.3 ps, hold -1.7 ps    2 hold            +254.1 ps           -1.7 ps
======  ===============================  ================  ==================  =================

Between registers the whole hierarchy meets setup at SS, with +16.2 ps, and misses
hold by the two paths above. Of the paths that cross between the levels
(``flat_ss_levels.txt``), the worst at SS are a tile's return into the merge and
the tile reset:

.. code-block:: text

   u_tile_2/u_return_port.rt_force[4]$_DFFE_PP_
     -> u_merge.g_fifo[2].u_fifo.g_entry[6].value[9]$_DFF_P_     setup  +23.6 ps
   u_reset_sync.tile_reset_n_q[2]$_DFF_P_
     -> u_tile_2/reset_n$_DFF_P_                                  hold   +14.4 ps

The misses at the ports differ from the top's own
timing because the port budgets count from the mean clock arrival at the
registers, which the flat run takes over the tiles' 90,000 registers as well. At SS
that mean is later, so the ``nl_rx_data`` inputs miss by 41.8 ps instead of 19.3
ps. In run E the same effect also made the output ports' zero hold budget miss at
FF by up to 13.5 ps (``ie_out_data``, ``nl_tx_data``, ``nl_rx_credit``), where the
top's own timing met it; in run G these outputs meet hold in both.

Checks seen to fail
-------------------

* The route stage's marker count: run C stopped with ``route: 10 router markers
  and 0 unrouted nets are left`` until the markers were listed in the pending
  list.
* The routed report stopped on ``MISS setup slack -31.7 ps is below 0`` (run A)
  before its row was listed, and on ``MISS hold slack -1.7 ps is below 0`` (run E).
* Flat timing stopped on ``flat timing at ss: setup slack -31.7 ps`` and, in run
  E, on the FF hold miss, each before its row was listed.
* The clock tree stage stops when the levels stay more than the tolerance apart
  after 12 delay cells; that limit was not reached in these runs.

Open
----

Run G's open items above were closed by the runs of 12-24, except these, which
stand in ``signoff/pending`` for run P:

* 15 router markers at tile pins, from the merged tile abstract's obstructions
  over its pin rows (sign-off's routing check finds none).
* Flat timing at the ports: -19.0 ps setup at SS and -21.7 ps hold at FF.
* The register tree's spread (the top's flops from 477 to 538 ps at SS) is not
  solved; port skew passes with 2.2 ps of margin at FF.
