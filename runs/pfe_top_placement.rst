Top placement at full size
==========================

These runs take ``pfe_top`` from its RTL through synthesis, floorplan, scan
swap, power grid, global placement with scan stitching, electrical repair and
legal placement, and setup repair, with ``make ci-top``. Timing is at the slow
corner (SS, LVT, SLVT and RVT libraries, the SRAMs' typical view with a 10%
derate) with scan flops, 5% early and late derates on cells and nets, 25 ps of
setup uncertainty, ideal clocks and placement parasitics (``set_wire_rc`` of the
kit, clock wires on M5). The goal for this stage is a worst setup slack no worse
than -37 ps, 5% of the 740.7 ps period.

Runs A to G were made before the tile's flow wrote its views. They place the
eight tiles as a provisional abstract written outside the repository: a LEF with
the outline given, the chain pins on the side edges near the band and the
return, clock, reset and scan pins on the band edge, supply pins on M6, and a
Liberty view whose arcs are the partition budgets alone (296 ps from clock to a
chain output and 296 ps of setup at a chain input, 222 ps for the return, reset
and scan pins). Their paths into and out of the tiles are only as good as those
budgets, and they cannot be made again from a checkout. Runs H and I use the tile's
own views (``build/pfe_tile/views``, written by ``make views-tile`` from the
placed tile with ideal clocks), so their tile arcs are the tile's placed timing,
still without a clock tree. Every slack here is an estimate.

Runs
----

Each row is one ``make place-top``; the RTL was being written during these runs,
so the netlists differ slightly (20,400 to 22,800 synthesized cells, 9,168 to
9,308 registers). Runs G to I have the same top RTL (the top's file list hashes
to f5610b87afb3, ``sha256sum`` of the files in the order of ``TOP_RTL``, first 12
digits). Run I is the last: ``make ci-top`` ran every stage again, since the tile's
views had changed (2 min 33 s, 4 threads on cores 5 to 8). Run H's figures were
also made once from an empty top build folder (``make ci-top``, 2 min 3 s,
exit 0, the same -1.7 ps).

===  ===============  =======  =======  ======  =====  =====  ==================================
run  tile outline um  WNS ps   TNS ns   util    SLVT   cells  change
===  ===============  =======  =======  ======  =====  =====  ==================================
A    130 x 85         +22.6    0        62.4%   --     34363  first full flow, strips over the
                                                              whole width, chains not stitched
B    73.9 x 174.7     -319.5   -60.1    62.5%   --     37059  the tile's first outline (tall)
C    73.9 x 174.7     -166.5   -21.8    62.5%   --     37153  strips cut to the pin spans,
                                                              chains stitched
D    74.5 x 166.6     -360.5   -59.0    62.5%   --     39125  the tile's second outline
E    74.5 x 166.6     -65.0    -4.9     62.7%   --     42897  link logic held at the band's
                                                              east end
F    130 x 85         +18.5    0        62.7%   --     --     as E, with a free lane for the
                                                              hop from tile 3 to tile 4
G    136.1 x 91.0     +16.4    0        62.6%   13.1%  31137  the tile's third outline (wide),
                                                              pins placed again after the first
                                                              global placement
H    136.1 x 91.0     -1.7     -0.002   62.9%   7.5%   35568  the tile's own views; registers
                                                              behind a port's reset gate join
                                                              the strip; the class 0 buffer
                                                              left out of the link region
I    136.1 x 91.0     +44.1    0        62.9%   8.1%   35189  the tile's views written again
                                                              (LEF 96ca7b88aa7c, SS Liberty
                                                              e776f2b1ebae), same top RTL
===  ===============  =======  =======  ======  =====  =====  ==================================

Utilization is (top cells with taps, SRAMs and tiles) over the core after
placement and repair; the floorplan sizes the core for 62% before repair. The
SLVT share and the cell count of runs G and H leave taps out, as the tile's
count does; the earlier rows counted taps, so their shares are not comparable
and are left out. Run H's summary (``build/pfe_top/reports/placed_summary.txt``):

.. code-block:: text

   widest tile channel 10.074 um (limit 12)
   band between the tile rows 129.048 um
   core 194628 um2: tiles 99095, SRAMs 16854, top cells and taps 6560 (35568 cells without taps)
   utilization 62.9 % (start target 62)
   flops: 9308 scan, 0 without scan
   SLVT cells 2668 of 35568, 7.5 % (limit 25)
   worst setup slack -1.7 ps, TNS -1.7 ps, period 740.7 ps (goal: no worse than -37.0, met)

In runs G and H the die is 596.9 x 329.4 um, the band between the tile rows
129.0 um high with the eight bead-store banks and the eight force-store banks
in one row of four facing pairs each, and the tile channels 10.03 to 10.07 um.
The placed top's picture in runs/ is now that of release 1.1
(``runs/pfe_top_placed.png``, run 11H in *Release 1.1 runs of 12-25*), and
release 1.0's is ``runs/pfe_top_placed_1_0.png`` (drawn by ``make
report-top``); the picture of run H of this record was not kept.

Worst paths
-----------

In run I every end meets; the worst are the merge's carry-save sums (+44.1 ps at
``u_merge.reduce_sum[14]``). Run H, with the tile's earlier views, had one end
below zero, the class 1 receive buffer's level counter, whose
decrement is steered by the ``ie_out_ready`` pin in the same cycle:

.. code-block:: text

   300.0  300.0 v input external delay
     4.5  304.5 v ie_out_ready (in)
    19.3  323.9 v input19235/Y (BUFx6f_ASAP7_75t_SL)
    29.0  352.9 v remap23664/Y (OA21x2_ASAP7_75t_SL)
   ...
    40.8  573.3 ^ _35364_/CON (FAx1_ASAP7_75t_L)
    29.5  602.8 v _35366_/CON (FAx1_ASAP7_75t_SL)
    36.2  638.9 ^ _35369_/CON (FAx1_ASAP7_75t_L)
    37.0  675.9 v remap22000/Y (XOR2x2_ASAP7_75t_L)
    23.6  699.5 v remap22001/Y (AND2x2_ASAP7_75t_L)
          699.6 v u_link_rx.u_force_buffer.level[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
    -1.7   slack (VIOLATED)

The next ends are the error bits (+0.6 ps), the same counter's bit 2 (+1.3 ps),
a bead-store bank's enable (+14.2 ps), the link's output data (+17.8 ps) and the
merge's carry-save sum (+21.7 ps). The counter path and the merge path are with
the RTL's owner: a registered pop for the first, a registered FIFO head for the
second. The merge path starts at a return FIFO's read pointer and runs through
the FIFO's head mux into four full adders of the carry-save tree. It is the
top's worst path in synthesis (-104 ps there with the estimate's wires) and was
the worst placed path in runs E and G; with the tall tile (run E) it was -65 ps:

.. code-block:: text

    61.0   61.0 v u_merge.g_fifo[1].u_fifo.read_pointer[0]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_SL)
    74.9  198.1 ^ _25256_/Y (OR2x4_ASAP7_75t_L)
    ...
    19.8  719.9 v _33562_/SN (FAx1_ASAP7_75t_L)
    37.2  757.1 v _34515_/Y (AO22x1_ASAP7_75t_L)
          757.1 v u_merge.reduce_sum[44]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -65.0   slack (VIOLATED)

Diagnosis of the failed runs
----------------------------

Run B placed the port registers in strips along the whole north and south
edges. The placer moved each register toward its logic in the band, far along
the strip from its pin, and the output paths missed by up to 320 ps
(``nl_up``, ``ie_out_data[*]``). The strips now cover only the span of their
pins plus 12 um, and the logic between an input pin and a port register (the
ready flop of ``ie_in``, the load enable of the ``ie_out`` register, clock
gates of port registers) joins the register's strip. A first try that took the
whole fan-out of every input into the strips pulled the receive buffers to the
edge and lost 250 ps; only cells that lie both after an input and before a port
register are taken now.

Runs B to D show what a tall tile does to the top: with tiles 167 to 175 um
high the die is 560 to 584 um high, and a remote force crosses it from the link
registers on the north edge to the integration engine's on the south edge. In
run D the placer put the class 1 receive buffer next to the south strip, so the
leg from the north strip was about 550 um long (``u_link_rx.rx_data_q[*]`` to
``u_link_rx.u_force_buffer.g_entry[*].value[*]``, -360 ps). Holding the link
logic in a region at the band's east end, as the plan draws it, halves each leg
(run E, -65 ps). The tile's outline was then changed to 1.5 : 1, which puts the
top back at a height of 329 um.

Run F showed that the link region, first drawn to the band's east edge, sat on
the path of the chain hop from tile 3 to tile 4 and cost that hop 30 ps; the
last 12 um of the band are now kept free for it.

With the tile's own views the first try of run H missed by 64 ps at
``u_link_rx.rx_valid_q`` and ``u_link_rx.peer_up_q``: the synchronous reset's
AND between the pin and the flop hid these port registers from the strip, and
the link region took them into the band. The search now passes up to two gates
that serve the path alone. The next try missed by 339 ps at the bead store's
write registers (``u_bead_store.write_word[*]``): the link region also held the
class 0 buffer, whose halo records go to the bead store at the band's other
end. The region now holds only the class 1 buffer and the transmitter.

Checks seen to fail
-------------------

* The placed report, on a copy of a placed database with ``u_tile_1`` moved
  4 um east, stopped with ``MISS a tile channel is 14.064 um wide, over 12 um``
  and ``placed top: 1 limit(s) missed``.
* The equivalence job on the placed netlist first gave ``NOT-EQUIVALENT
  (exit 1)``: stitching had moved the first tile's scan inputs from the scan
  input ports to the chains, and the job compares the tiles at their pins. The
  job's copy of the netlist now joins those inputs to their ports again, as in
  the RTL, and drops the scan outputs from both designs; it then gave
  ``EQUIVALENT (exit 0)`` with ``scan_en=0`` held.

* ``make check-sources-top`` failed once the die had grown with the tile's
  third outline: ``signoff/pfe_top.sources.toml does not match the power grid:
  run make sources-top``. The file was written again (55 M7 straps and 440
  feed points per net) and the check then passed.

Checks run on runs G and H
--------------------------

* ``signoff run signoff/pfe_top.toml --early`` on the placed DEF: lock,
  placement (taps), constrained, sdc and exceptions passed (SIGNOFF PARTIAL, as
  an early run always is), with the provisional tile views.
* The equivalence job (placed netlist against the RTL, tiles and SRAMs compared
  at their pins): ``EQUIVALENT (exit 0)``.
* ``signoff run signoff/pfe_top.toml --only crossings`` with the placed DEF of
  run G as the layout: 8 of 8 items passed (both resets, the three synchronized
  flags and the two qualified groups). The first try failed on a ninth entry
  for the shift mode, which sign-off does not search (``mode shift only shifts
  scan chains``); that entry was dropped.
* The same check on run H, with the tile's first views, failed (7 of 8
  items): ``8 crossings with no [[crossing]] entry: u_tile_7.scan_out[7]
  (asynchronous) to scan_out[7] (clk)``. Those views had no arc on the tile's
  ``scan_out`` pins, so the top took them as asynchronous; no entry was
  written for it. On run I, with the tile's views written again, it passed,
  8 of 8 items.

In run H the chain hops have room: the worst chain input slack is +222 ps at
tile 0 (from the feeder) and +226 ps at tile 4 (the hop down the east side),
and +345 to +363 ps between neighbouring tiles. Repair left a buffer on 84 of
the 136 chain nets between neighbours, placed in the band beside the channel;
they are not needed for setup. The scan enable's tree has 29 levels of buffers
to its 9,405 pins, which suits the 10 ns shift clock but has not been timed in
shift mode.

What is not done yet
--------------------

There is no clock tree, hold repair or routing at this stage, and no timing at
the fast corner or in shift mode. The scan chains are stitched but no shift
simulation has run through them. The power grid is built, and its feed points
are written (``signoff/pfe_top.sources.toml``), but no drop analysis has run.
