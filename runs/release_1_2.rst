Release 1.2 runs of 12-25
=========================

Release 1.2 puts clusters of spare cells into the base layers of both levels
and adds the metal-only ECO stage that uses them (*Elvan-PFE plan*, "Release
1.2"). The RTL (2a1f879), the testbench, the constraints and each level's
outline, pins, pin order and ports are release 1.1's. Times are UTC; the tile
runs at 6 threads and the top at 4, as committed. The runs of this record are
named 12A to 12N, apart from the runs of earlier records.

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

What the top needs next: the top's clock tree builds strip leaves whose
lateness changes with a few sinks more or less, and the engine port's input
path (``ie_out_ready``) and the force strip's corner are the first to fail.
A top with spares needs a clock tree whose port register leaves are judged on
routes, not on placement estimates, before its spares can be judged.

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

The top's change (STATUS bit 6, the link lost in the last step) fitted on run
12H's top (6 gates and a flop) and was routed and checked clean there, with
no sign-off; on run 12J's top it needed 8 gates, with one free NAND2 within
40 um of the register port, and the fit check stopped it. Two earlier top
changes (an ERROR bit for a write to an unmapped address, and one for a write
to CTRL without START) needed 17 gates, five of them NOR2, where the two
clusters within 40 um of the register port hold 18 gates and two NOR2. The
register block, spread over 180 um of the band, has fewer clusters near its
port than such a change needs.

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

The top's release run was not made, since the top is release 1.1's; nor
was ``make signoff`` from a clean checkout.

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
