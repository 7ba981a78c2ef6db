Release 1.2 runs of 12-25
=========================

Release 1.2 puts clusters of spare cells into the base layers of both levels
and adds the metal-only ECO stage that uses them (*Elvan-PFE plan*, "Release
1.2"). The RTL (2a1f879), the testbench, the constraints and each level's
outline, pins, pin order and ports are release 1.1's. Times are UTC; the tile
runs at 6 threads and the top at 4, as committed. The runs of this record are
named 12A to 12XT and 13A to 13G, apart from the runs of earlier records; the
third attempt at the top ran from 12-25 22:30 to 12-26 02:40. Release 1.2 is
commit 2e12f4c: the tile of run 12M and the top of run 13G, on which both
levels' release runs passed (below, "Release runs").

The tile
--------

The spares went in after the placed stage, on free sites, with every placed
cell locked, so the tile's placement up to the placed stage is release 1.1's.
Everything after it moved.

Run 12A, spares at the clusters' places and no other change, read at
sign-off (``--only slack,clocks``) +4.6 ps of setup at SS
(``rt_ready`` to ``u_return_port.rt_force[13]``) and +1.8 ps of hold at FF
(``rst_n`` to ``reset_n``), against release 1.1's +12.2 and +4.7 ps. The data
paths were as long as before (136 ps on ``rt_ready``): the clock tree had
changed, the reference register of the port budgets came 12.6 ps later and
the capture register 10.2 ps later, and the capture register's clock slew was
7 ps worse. The tile's mean clock arrival rose from 227.9 to 238.7 ps.

* A timing ECO on the routed tile (``flow/pfe_tile/eco.tcl``, run 12B):
  setup repaired on the extracted wires. At the flow's margin of 10 ps it
  read +8.4 ps at sign-off; with the ECO's own margin of 13 ps (run 12D),
  +13.4 ps. The repair leaves its aims in its session: there the tile read
  +1.5 ps where a fresh session and sign-off read +14.3 and +13.4 ps, so the
  stage reads its constraints again before it reports.
* The SLVT share then stood at 9.9%, over release 1.1's 8.5%, and an ECO
  with SLVT barred left it at 10.0% (the SLVT came from the clock tree and
  global route stages). The layout tool's power recovery swapped nothing. The
  ECO now takes SLVT cells back to LVT one by one where every path through
  them keeps 13 ps (run 12E: 4,192 of 4,645, none taken back; share 1.7%).
* Run 12E's whole sign-off passed everything but ``record``: 36.443 mW
  against 35.431 (+2.9%). The clock tree held 1,914 cells against 1,677 and
  the hold buffers were 5,057 against 3,534: the spare flops, at their
  clusters' places, made leaves of their own, so the scan links into and out
  of them crossed leaves (3,710 links between leaves after the reorder,
  against 3,527). A spare flop now stands beside the flop that it precedes in
  the chain, when that lies within 5 um (run 12I): 1,711 clock cells and
  2,943 hold buffers after the clock tree stage, against 1,677 and 2,902 in
  release 1.1.
* Run 12I ended chain 7 on ``u_chain_stage.ch_out_bead[26]``, whose output
  also drives a port. The tile's views then showed ``scan_out[7]`` and
  ``ch_out_bead[26]`` driven by one flop, the top's netlist joined the next
  tile's ``ch_in_bead[26]`` and ``scan_in[7]`` (STA-3792), and the top's
  placed stage missed by 551 ps. The reorder now ends no chain on a flop
  whose output reaches a port, on a synchronizer's first stage or on a spare
  flop (run 12J).
* Run 12J's whole sign-off: SIGNOFF PASS, 29 passed (12-25 13:57-14:21, record
  included), setup +12.8 ps, hold +5.6 ps, 35.861 mW (+1.2%). The ECO's hold
  repair, in the same pessimistic session, had added 679 hold buffers to a
  tile whose routed hold stood at +4.6 ps. Without it (run 12M): 35.706 mW
  (+0.8%), setup +13.8 ps, hold +4.8 ps, drop 0.97% (``--only
  slack,power,ir``).

The top
-------

The top's synthesis reads the tile's Liberty view, so every tile run gave the
top another netlist and placement. The fixes below were in the top's flow of
commit 9b94f7e; commit 5198493 takes them out again with the top's spare
stage, since no top built with them passed, and builds the top on release
1.1's tile, which gives release 1.1's top.

* Run 12A's detailed route did not converge (470 markers after six passes,
  all in the corner of the force strip at 430 to 445 um, where global routing
  had its tightest area, 176%, as in release 1.1; a cluster stood in the
  strip). The clusters now take the least crowded bin near their places, and
  stay out of the port strips where another place reaches the same logic.
* Run 12E missed setup by 72 ps after the recovery ECO: a hold buffer that it
  put back lost its strip's group, and the legalizer took it 32.6 um out of
  the strip. The recovery then kept each buffer's group.
* Run 12F: the tiles' registers came 28.6 ps after the top's flops and the
  SRAMs 37.1 ps (limit 37). The clock tree stage had balanced the levels to
  -14.0 ps on placement estimates; the global routes of the same build
  foretold -26.6 ps, and the routed top read -28.6 ps. The global route stage
  then balanced the levels once more on its routes (run 12G: -29.0 to -3.4
  ps with one delay cell).
* Run 12G: the link transmit registers' leaves came 80 to 97 ps late at the
  clock tree stage, and one port register 45.2 ps from the mean at the end.
  The same build without spares (run vT) had no such leaf. With the clusters
  out of the strips unless the reach needs them, the leaves stayed near the
  mean (run 12H).
* Run 12J passed the top's own checks but the spare report's reach: three
  setup-repair buffers that the later stages placed at the home strip's west
  end lay 89.2 um from a cluster. The strips' ends then counted for the reach
  (run 12L, one more cluster). Spread over the whole strips instead (run 12K),
  the clusters left the link transmit leaves 64 to 78 ps late again.
* Run 12M missed setup by 16.1 ps at ``ie_out_data[103]`` from
  ``ie_out_ready``: its capture clock came 81 ps before the budgets'
  reference register. The clock tree stage had raised three late leaves of
  link transmit registers by a level (+42.5, +50.1 and +33.4 ps to +4.9,
  +8.2 and +1.5 ps).

* Run 12N raised only leaves over the limit (37 ps); its detailed route had
  not converged after ten passes (74 to 266 markers) and was stopped. The
  same build without the raise (run vT12n, in a scratch folder) was stopped
  by mistake at 11 markers after 30 minutes of routing. Run 12P is that build
  in the project's folder: the clock tree stage without the leaf raise.

* Run 12P's detailed route took 2,319 s and left the top 120.9 ps short of
  setup (long detours by the force strip's corner); its timing ECO stopped on
  a router marker left after the route of the drivers that it had sized for
  the libraries' limits. The same flow in CI (commit 9b94f7e) would have
  stopped the same way, so the top's spares were taken out (commit 5198493).

The top, second attempt
-----------------------

A second attempt (12-25 17:37-21:15) took the causes above one at a time, on
run 12M's tile views, each run judged at global route or at the flow's own
reports before the next. Its runs were built in scratch clones of the
project at 4 threads; commit 5fb3f11 holds the flow of run 12XR, and the
commit after it takes the top's spare work out again, as 5198493 did.

* Run 12Q, a diagnosis: release 1.1's top scripts on run 12M's tile views,
  without spares. Its global routes overflowed by 1,236 tracks (release 1.1:
  1,287; run 12P: 1,916), and global route's repair ended at -11.3 ps, so
  the new tile's netlist is not the cause. In every build the overflow lies
  in one place: the force strip (the engine port's output registers and
  their multiplexers, 407 to 444 um, under tile 5's east end) and the mouth
  of the channel between tiles 5 and 4 beside it; in release 1.1, 1,409 of
  the 1,428 overflowed tracks of the congestion report lie there. Run 12P had
  clusters at 403 and 449 um, on both sides of it; its worst path, from
  ``ie_out_ready``, had an OA332 driving 39 fF round the congestion to a
  NAND2 17 um away (-120.9 ps).
* Run 12R: no cluster in the force strip or within 12 um of its ends, from
  the core's edge up to the tile row (395.1 to 455.5 um); places just
  outside the box reach its logic. Overflow 1,333 tracks. With the spare
  flops among the clock tree's sinks, the tree stage put 169 hold buffers
  into those rows (run 12Q: 47), and global route's repair ended at -34.2 ps
  (``nl_rx_valid`` to the link receiver's clock gate).
* Run 12S: the spare flops are off the clock while the tree is built, so the
  tree is the logic's alone, and then join the leaf of the nearest flop that
  no clock gate drives. Overflow 1,278 tracks, global route -3.1 ps, routed
  -13.1 ps, timing ECO +4.4 ps. Sign-off's ``--only slack,clocks`` passed
  slack (setup +6.0 ps, hold +2.6 ps) and failed the clock slew at 34 spare
  flops' clock pins (80.3 ps at TT, limit 60): most flops of the top sit
  behind clock gates, and a spare flop lay up to 125 um from a flop of its
  leaf.
* Run 12T: three clusters within 34 um of every cell of the register block
  and its port (69 clusters in all). The top's qualification change fitted
  (four NAND2 in reach), but the stage put its new register, which ``clk``
  clocks, on a spare flop of ``cfg_clk``, and its timing look read -699.5 ps
  on the crossing. The fit now gives a new register a spare flop of its own
  clock; the change's register then took a ``clk`` spare flop (+320.3 ps).
  The tile's qualification change came out byte for byte as before (final
  DEF d93b8faa).
* Runs 12U to 12Z: a spare flop joins the leaf of a free flop within 10 um
  (runs 12U to 12W) or 20 um (runs 12X to 12Z), and every other cluster gets
  a clock buffer of its own beside it:

  - fed from the net above the nearest free leaf (run 12U): 14 such buffers
    hung on one net in the band's east end, and a link register on a leaf of
    that net came 43.6 ps late (the limit is 37);
  - also from the clock gates' nets, two to a net (run 12V): the clusters
    beside the force strip drew their clock from its gates, the detailed
    route took 1,693 s and the ready input missed by 116.1 ps;
  - from the free leaves outside the strips, one cluster to a leaf (runs 12W
    and 12X): run 12W's timing ECO stopped on a buffer that it could not put
    before a cluster's clock buffer; run 12X passed every report of the flow
    (setup +7.5 ps, hold +5.3 ps, port registers within 32.5 ps of the
    mean);
  - from all three kinds, one or two to a net (runs 12Y and 12Z): a port
    register came 48.7 ps late, or the ready input missed by 57.1 ps.

* Run 12XR is run 12X with two changes in its recovery stage. The feed of one
  cluster in the south-east corner ran 355 um from its leaf, and sign-off
  read 0.0 ps of hold at FF at that cluster's spare flop's scan input, where
  the flow read 14.6 ps (the cluster's clock buffer 117.1 ps here, 131.6 ps
  there); the spare flops behind such buffers now keep 19 ps of hold at
  their scan inputs in the flow (45 hold cells). The clock tree stage had
  sized one spare flop to SLVT, which the spare report refuses; spare flops
  go back to LVT there. The spare report then passed: 69 whole clusters,
  117.2 um2 (1.76% of the other standard cells), farthest logic cell 38.05 um
  from a whole cluster (bar 40). Sign-off's ``--only slack,clocks`` (20:14)
  passed slack (setup +3.5 ps, hold +0.8 ps, both under the release bars of
  +7.5 and +4.0 ps) and failed the clock slew at 82 flops of the feeding
  leaves (94.5 ps at TT at ``u_output.read_index[6]``): the long feeds load
  the leaves. The spare report's chain check also took a tile's scan output
  for a break in the chain, and now takes a tile's scan pins as chain ends.
  A whole sign-off of run 12XR in its scratch clone (20:40-22:00, release
  1.0's placement and run 12M's tile views and report given by ``-D``):
  SIGNOFF FAIL pfe_top, 29 passed; failed: clocks (the slew above) and record
  (excepted endpoints 1,428 against the recorded 1,432). Every other check
  passed, drc (4,892 s), lvs, frozen, equiv and mutants among them: power
  436.43 mW (+0.6% on release 1.1's 433.64), drop 1.53%, cell area 6,501.2
  um2, port register skew 31.7 ps.
* Run 12XH: on feeds over 40 um, a buffer beside the leaf's own and one every
  100 um to the cluster. The detailed route moved again: -69.9 ps at the
  ready input, and the timing ECO stopped on three router markers.

* Run 12XT (21:15, in a scratch clone, not committed): the flow of 5fb3f11
  with the spare flops on a tree of their own, built by the tree builder
  from a buffer on their clock's port net once the logic's tree stands, and
  four delay cells in front of it (the spare flops' mean arrival 625.2 ps
  against the registers' 632.2 ps, placement estimate). The tree stage ended
  at +0.2 ps and global route at -7.2 ps, but the detailed route missed at
  the ready input by 75.0 ps (``ie_out_ready`` to
  ``u_ie_port.ie_out_data[72]``), as in runs 12P, 12V and 12XH, and the
  final top of the flow by 29.8 ps. Sign-off's ``--only clocks`` on that
  final top (21:38) passed, 16 of 16: clock pin slew 37.9 ps at TT (limit
  60), port register skew 31.0 ps at SS (limit 37.0; the release bar is
  17.1).

What the top needs next: the force strip's congestion comes first. Every
build overflows there, and every change to the tree or to the buffering
moved the detailed route there by 60 to 120 ps at the engine port's ready
input; a top with spares can be judged only once that route holds. Widening
the force strip's region along the edge, or keeping other cells out of the
rows round it, were not tried. For the spare flops' clock, a tree of their
own (run 12XT) leaves the logic's tree and leaves as they were, and passed
sign-off's clock checks; the port register skew (31.0 ps) stays over the
release bar of 17.1 ps in each top of this attempt that sign-off measured
(35.6, 31.7 and 31.0 ps in runs 12S, 12XR and 12XT).

The top, third attempt
----------------------

A third attempt (12-25 22:30 to 12-26 00:30) read where the force strip's cells
lay on run 12XT's global route, before any change. The strip's region
(407.1 to 443.5 um) held the engine port's output registers and the logic in
front of them, but not the cells between a register and its pin: the
inverter behind each register (the scan flop has only an inverted output)
and the port buffer that the global placement puts at each port. The placer
kept those out of the region and legalized them to its two ends: all 128
inverters and all 192 buffers on the ways from the 128 registers to their
pins (the port buffers and buffers of the repairs) lay outside it, at 400 to
407 um or at 440 to 450 um, while the pins lie at 419 to 431 um. So each output bit crossed the strip
twice more, from its register out to an end and back to its pin; bit 70's
register stood at 422.0 um, its inverter at 444.5 um and its buffer at 444.8
um. The input ports' buffers were kept out the same way. The fix
(``flow/pfe_top/strips.tcl``, ``global_place.tcl``): the buffers and
inverters between an output port and its register join the strip's group,
and each port buffer joins the strip of the cells that it serves where its
pin lies along that strip. The runs were built at 4 threads on run 12M's
tile views, runs 13A to 13D and 13F in scratch clones.

* Run 13A: release 1.1's top flow (commit 393bd34), without spares, with the
  fix. Global-route overflow 545 tracks on 471 edges (run 12Q, the same flow
  without the fix: 1,236 on 887), tightest area 118% of what detailed routing
  can fill (163%), detailed route 44 s (run 12XT: 1,289 s); the final top of
  the flow read setup +12.2 ps and hold +6.6 ps. Its clock levels failed at FF
  (the SRAMs 37.1 ps from the tiles, limit 37), as every build of that flow on
  this tile, which lacks the global route's balance of run 12G.
* Run 13B: the flow of commit 5fb3f11 with run 12XT's tree for the spare
  flops, and the fix. The global route's balance stopped: its delay cell went
  in front of one load of the ``clk`` pin's net, and with the spare flops'
  tree on that net it took that tree's buffer for the registers' (the levels
  stayed 28.3 ps apart after four cells). The cell now goes in front of all
  the loads of the early side. Then: overflow 758 tracks, global route's
  repair -10.3 ps, detailed route 56 s, routed +31.0 ps, final +12.1 / +5.7
  ps. Sign-off's ``--only slack,clocks`` passed (setup +8.7 ps; hold +3.0 ps
  at FF from ``spare_19_flop_a/QN`` to the next flop's scan input, where the
  flow read 8.5 ps; clock pin slew 33.0 ps at TT). The port register skew
  figure was 28.6 ps, at a ``cfg_clk`` spare flop that its chain makes a port
  register (limit 250 ps for ``cfg_clk``; ``clk`` 17.0 ps). The spare report
  failed: 73 clusters, farthest logic cell 40.59 um from a whole cluster (a
  slew buffer that a later repair put at the south edge, east of the home
  strip).
* Run 13C: clusters within 32 um of the logic (34 before). The spare report
  passed: 82 clusters, 139.5 um2 (2.09% of the other standard cells),
  farthest logic cell 34.45 um. Final +12.6 / +6.7 ps (flow); sign-off's
  ``--only slack,clocks`` passed: setup +14.3 ps, hold +4.6 ps, port register
  skew 18.0 ps (``u_link_tx.nl_tx_data[108]``, 18.0 ps before the mean at SS),
  clock pin slew 31.2 ps at TT.
* Run 13D: clusters within 30 um. The recovery stage stopped: it looked an
  end at an output port (``nl_rx_credit[1]``) up as a pin. It now looks an end
  up as a pin or a port.
* Run 13E, the project's build of commit 60b9873: run 13C with two changes in
  the recovery stage, the end lookup of run 13D and a guard on the spare
  flops' scan paths from run 13B: each scan input that a spare flop feeds,
  and each spare flop's own, keeps 10 ps of hold in the flow (the bar of 4.0
  ps and the gap of 5.6 ps that run 13B showed), 224 inputs and 14 hold
  cells. Final DEF 056cea7b; flow +12.6 / +6.7 ps; sign-off's ``--only
  slack,clocks`` passed with run 13C's figures (setup +14.3 ps, hold +4.6 ps,
  port register skew 18.0 ps).
* Run 13E's whole sign-off (``--record``) stopped at its drc check when the
  build machine's disk filled (12-25 23:19 to 23:30). Run again (23:40 to
  12-26 00:15) it passed 20 checks and failed electrical, and was stopped: 65
  scan enable pins at 450.7 ps at SS, over the limit of 320 ps, in both
  modes, behind one BUFx2. The clock tree stage's setup repair had taken out
  a buffer of the scan enable's tree and given its 61 scan enable pins to
  that BUFx2; under the case analysis that holds ``scan_en`` at 0 the flow
  sees no slew on those nets. The top's qualification change on run
  13E fitted and routed, and the stage's own timing look read +239.5 ps at
  its new register (``spare_33_flop_a``), but the whole sign-off of its
  configuration read -39.7 ps there: the spare flops' tree came 41.4 ps
  before the registers on the routed top (flow extraction), though 4.6 ps
  after them on the clock tree stage's placement estimates, and the patch
  reads a net at the end of a long chain of buffers from the link receiver.
  Its mutants check stopped too, before any mutant: from a random start
  state the SRAM models' check that no pin moves at the macro's falling edge
  fired at time 0, where the clock and the pins take their first values.
* Run 13G, the project's build of the commit after 60b9873: run 13E with the
  spare flops' trees balanced once more on the global routes (two delay
  cells in front of the ``clk`` spare tree: its flops from 43.5 ps before the
  registers to 8.2 ps after; on the routed top 8.1 ps after), and the timing
  ECO's repair of the libraries' limits made with the scan enable free
  (``load_slew21571`` from BUFx2 to BUFx4). The SRAM models leave time 0 out
  of their check (``tests/models/run_edge_check.sh`` shows it quiet on the
  design from a random start state and firing on a copy with one SRAM's
  clock inverted). Final DEF 8eb222f9; flow +12.1 / +6.6 ps; sign-off's
  ``--only slack,clocks,electrical`` passed: setup +10.4 ps
  (``ie_out_ready`` to ``u_ie_port.ie_out_data[91]``), hold +4.2 ps at FF (a
  scan input in the link receiver's halo buffer), electrical 13 of 13,
  clock pin slew 31.2 ps at TT, port register skew 18.3 ps.
* Run 13F: the clock tree stage moves a port register to another leaf when it
  lies over 10 ps from the port registers' own mean (15 ps from all the
  registers' mean before): 20 moves against 8, and sign-off's port register
  skew rose to 19.4 ps (``u_link_tx.nl_tx_data[64]``). Not taken.

The placed top's own report reads -305.7 ps against its goal of -37.0 ps on
every build of this attempt (the configuration port's requests into the
controller's clear address), where the placement's timing stage read +115.7
ps on the same cells. The place-and-route tool's placement estimate learns
its wire model from the design when it can: in the report's session it did,
in the timing stage's it could not (EST-0331) and timed some nets without
their wires (STA-3446), so the stage's repair did not see those paths. In run
12XT neither session learned, and the two agreed. The paths meet once the
global routes are timed (the global route's repair, the routed and the final
top), and the goal stands on the pending list with this reason.

The metal-only ECO stage
------------------------

The stage and its runs are described in eco/ (*Metal-only ECOs*, "Runs").
On the release 1.2 tile (run 12M) the tile's qualification change (a mark in
the index of a FLUSH that follows a FLUSH) went through the stage and its
whole sign-off:

========================  ===========================================================
check                     result
========================  ===========================================================
difference                ``u_chain_stage.ch_out_index[0]`` changed, two new registers
patch on the mix          4 NAND2, 2 NOR2, 4 INV, 1 AO22, 1 AOI21, 2 SDFH
spares used               the same, in clusters 10, 38, 30 and 6
nets rerouted             26
frozen figures            cells added 0, removed 0, resized 0, moved 0; nets rerouted 26
sign-off                  SIGNOFF PASS, 28 checks (``make metal-eco-signoff-tile``),
                          setup +13.1 ps, hold +4.8 ps
failing case              ``make metal-eco-tile-too-large``: 683 gates; the fit check
                          stopped at ``g111`` (NAND2x1), no free spare within 20 um
========================  ===========================================================

The top's qualification change (STATUS bit 6, the link lost in the last
step) went through the stage on the release 1.2 top (run 13G) and its whole
sign-off:

========================  ===========================================================
check                     result
========================  ===========================================================
difference                ``u_cfg_bridge.held_read_data[6]`` changed, one new register
                          (``u_registers.step_link_lost``), 7 inputs from the base
patch on the mix          1 NAND2, 1 NOR2, 2 INV, 2 AOI21, 1 SDFH
spares used               the same, in clusters 33 and 81, within 40 um of the
                          patch's logic (around 124.5, 153.2 um)
nets rerouted             16
frozen figures            cells added 0, removed 0, resized 0, moved 0; nets rerouted 16
sign-off                  SIGNOFF PASS, 30 checks (``make metal-eco-signoff-top``,
                          12-26 01:25-02:11), setup +8.1 ps, hold +4.2 ps
========================  ===========================================================

On run 13E the same change fitted and routed, and its whole sign-off failed
setup at the new register by 39.7 ps (its spare flop's clock 41.4 ps early,
the patch reading a net at the end of a chain of buffers from the link
receiver); the spare flops' trees are balanced on the global routes since
(run 13G). The stage's own timing look read +284.8 ps where sign-off read
+8.1 ps. Earlier tops: the change fitted on run 12H's top, not on run 12J's
(8 gates, one free NAND2 within 40 um of the register port), and on runs 12T
and 12X, with three clusters by the register block, it fitted once the fit
gave its register a spare flop of its own clock. Two top changes tried before
(an ERROR bit for a write to an unmapped address, and one for a write to CTRL
without START) needed 17 gates, five of them NOR2, and were refused by the fit
check on run 12J's top.

Release runs
------------

On the tile's files of commit 9b94f7e (unchanged since), in the project's
build folder:

- ``signoff run signoff/pfe_tile.toml --release -j 4 --out
  build/pfe_tile/signoff-release-12m`` (12-25 15:17-15:41, run 12M): SIGNOFF
  PASS pfe_tile, 29 passed, record included (cell area 8,440.7 um2 against
  the recorded 8,366.5, power 35.706 mW against 35.431): setup +13.8 ps at SS,
  hold +4.8 ps at FF, port register skew 11.4 ps, clock skew 28.7 ps, drop
  0.97% (6.8 mV), frozen 4 of 4 against release 1.1's placed tile, drc 0
  judged markers on 36 of 140 windows, mutants 28 of 30 and 18 of 20.

The tile's release run ended so::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 25 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  design       14 of 14 items passed, 35 s
  PASS  structure    6 of 6 items passed, 38 s
  PASS  frozen       4 of 4 items passed, 89 s
  PASS  lvs          7 of 7 items passed, 151 s
  PASS  electrical   13 of 13 items passed, 268 s
  PASS  parasitics   3 of 3 items passed, 270 s
  PASS  corners      11 of 11 items passed, 271 s
  PASS  slack        30 of 30 items passed, 271 s
  PASS  equiv        5 of 5 items passed, 304 s
  PASS  grid         7 of 7 items passed, 445 s
  PASS  exceptions   3 of 3 items passed, 731 s
  PASS  constrained  19 of 19 items passed, 732 s
  PASS  clocks       10 of 10 items passed, 732 s
  PASS  sdc          20 of 20 items passed, 732 s
  PASS  routing      6 of 6 items passed, 956 s
  PASS  bench        13 of 13 items passed, 962 s
  PASS  crossings    2 of 2 items passed, 990 s
  PASS  rtl          6 of 6 items passed, 1076 s
  PASS  coverage     3 of 3 items passed, 1160 s
  PASS  power        3 of 3 items passed, 1170 s
  PASS  gatesim      20 of 20 items passed, 1337 s
  PASS  ir           2 of 2 items passed, 1350 s
  PASS  drc          3 of 3 items passed, 1365 s
  PASS  mutants      2 of 2 items passed, 1490 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pfe_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

On commit 2e12f4c, in the project's build folder, with the tile of run 12M
and the top of run 13G:

- ``signoff run signoff/pfe_tile.toml --release -j 6 --out
  build/pfe_tile/signoff-release-13`` (12-26 02:14-02:32): SIGNOFF PASS
  pfe_tile, 29 passed, record included, with run 12M's figures (setup +13.8
  ps, hold +4.8 ps, power 35.71 mW, drop 0.97%, port register skew 11.4 ps).
- ``signoff run signoff/pfe_top.toml -j 8 -D tile_views=build/pfe_tile/views
  -D tile_report=build/pfe_tile/signoff-release-12m/report.json --record
  --out build/pfe_top/signoff`` (01:25-01:59, run 13G): SIGNOFF PASS pfe_top,
  30 passed, record not applicable, its 16 figures written to
  runs/signoff.csv. The tile's report is that of the tile's release run,
  which judged the GDS that the top holds; the build folder's
  ``build/pfe_tile/signoff`` held an older tile's report, and a first whole
  run without ``-D tile_report`` (00:38-01:23) failed levels on it and summed
  no power of the tiles (151.0 mW).
- ``signoff run signoff/pfe_top.toml --release -j 8`` with the same ``-D``
  and ``--out build/pfe_top/signoff-release`` (02:04-02:39): SIGNOFF PASS
  pfe_top, 31 passed, record included: setup +10.4 ps at SS, hold +4.2 ps at
  FF, power 436.65 mW, drop 1.53% (10.7 mV), port register skew 18.3 ps,
  clock pin slew 31.2 ps at TT, frozen 4 of 4 against release 1.0's global
  placement, drc 0 judged markers on 396 of 1,980 windows, mutants 28 of 30
  and 18 of 20, coverage 99.8% of lines and branches.
- After the whole run: ``make flat-timing views-check-top reset-check-top``
  (setup +10.5 ps at SS and hold +4.3 ps at FF, the ports within 0.2 ps of
  sign-off's; views 6 of 6; the four-state reset check's 16 runs) and ``make
  bench-full`` (BENCH PASS) passed.

The top's release run ended so::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 42 s
  PASS  placement    4 of 4 items passed, 49 s
  PASS  structure    7 of 7 items passed, 50 s
  PASS  design       14 of 14 items passed, 87 s
  PASS  equiv        6 of 6 items passed, 105 s
  PASS  frozen       4 of 4 items passed, 114 s
  PASS  parasitics   3 of 3 items passed, 151 s
  PASS  electrical   13 of 13 items passed, 151 s
  PASS  corners      11 of 11 items passed, 154 s
  PASS  slack        36 of 36 items passed, 154 s
  PASS  grid         7 of 7 items passed, 170 s
  PASS  crossings    8 of 8 items passed, 302 s
  PASS  rtl          7 of 7 items passed, 433 s
  PASS  exceptions   3 of 3 items passed, 480 s
  PASS  constrained  19 of 19 items passed, 481 s
  PASS  clocks       16 of 16 items passed, 481 s
  PASS  bench        14 of 14 items passed, 481 s
  PASS  sdc          23 of 23 items passed, 482 s
  PASS  lvs          7 of 7 items passed, 540 s
  PASS  macros       15 of 15 items passed, 556 s
  PASS  coverage     3 of 3 items passed, 561 s
  PASS  power        4 of 4 items passed, 711 s
  PASS  gatesim      20 of 20 items passed, 773 s
  PASS  routing      6 of 6 items passed, 814 s
  PASS  ir           2 of 2 items passed, 960 s
  PASS  mutants      2 of 2 items passed, 1754 s
  PASS  drc          3 of 3 items passed, 2116 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pfe_top: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff`` from a clean clone of 2e12f4c, with an empty build folder and
HOME (12-26 02:44-04:06; ``CPUS=8-13 TOP_CPUS=0-7 TOP_SIGNOFF_JOBS=8``), exited
0: SIGNOFF PASS pfe_tile, 29 passed, and SIGNOFF PASS pfe_top, 31 passed (whole
runs), the views read back at both levels (6 of 6 each), flat timing, the
four-state reset checks and ``make bench-full`` (BENCH PASS). Its final DEFs
are those of the project's build (tile c102bde4, top 8eb222f9); its GDS of
the top differs from the project's build only in the time stamps of its
headers (220 BGNLIB and BGNSTR records). The CI dry run of
2e12f4c from a clean clone (02:37-02:55): ``ci: 10 passed, 0 failed in 1059
s``, with the same two final DEFs.

Before and after
----------------

=========================  ============  ============  ========
tile figure                release 1.1   run 12M       bar
=========================  ============  ============  ========
setup at SS                +12.2 ps      +13.8 ps      +9.2 ps
hold at FF                 +4.7 ps       +4.8 ps       +4.0 ps
port register skew         15.0 ps       11.4 ps       17.0 ps
power (TT)                 35.43 mW      35.71 mW      35.78 mW
  clock network            6.44 mW       6.77 mW
  flops                    15.21 mW      15.45 mW
  leakage                  0.103 mW      0.082 mW
cell area (sign-off)       8,366.5 um2   8,440.7 um2
cells (flow, no fill)      48,955        49,369
clock cells                1,677         1,711
hold buffers               3,534         3,246
SLVT share                 8.5%          1.8%
scan chains                1,389-1,390   1,401-1,406
drop                       0.95%         0.97%         1%
=========================  ============  ============  ========

The spares' own cost in the tile: 741 cells, 96.4 um2 (0.78% of the core),
0.19 mW (the spare flops' clock pins; run 12E's instance power), and 114 more
flops on the clock tree and in the chains.

==========================  ============  ============  ========
top figure                  release 1.1   run 13G       bar
==========================  ============  ============  ========
setup at SS                 +10.5 ps      +10.4 ps      +7.5 ps
hold at FF                  +5.0 ps       +4.2 ps       +4.0 ps
flat setup / hold           +10.5 / +4.7  +10.5 / +4.3  +7.5 / +4.0 ps
port register skew          15.1 ps       18.3 ps       17.1 ps
shift setup at SS           +163.8 ps     +70.5 ps
clock pin slew (TT)         34.3 ps       31.2 ps
power (TT)                  433.64 mW     436.65 mW     437.98 mW
  the top's own cells       9.92 mW       10.73 mW
cell area (sign-off)        6,524.8 um2   6,532.5 um2
cells (flow, no taps)       35,668        35,199
  spares                    --            1,066
  setup repair              4,040         2,409
  hold buffers              3,131         2,399
  electrical repair         7,181         7,769
SLVT share                  2.7%          1.7%
global-route overflow       1,287         755
drop                        1.53%         1.53%         2%
==========================  ============  ============  ========

Release 1.1's figures are those of its release run and ``make cells-top``
on run 11K; run 13G's those of its whole sign-off (12-26 01:25-01:59), ``make
flat-timing`` and ``make cells-top``. Shift setup is the worst path of the
shift mode at SS; in run 13G it is a path of the register port under its
maximum delay (``u_cfg_port.request_address[3]`` to
``u_controller.clear_address[5]``), whose path in release 1.1 was not read
here.
