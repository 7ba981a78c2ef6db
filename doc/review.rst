Elvan-PFE review table
======================

This table follows each case of the design review (*Elvan-PFE design review*)
to the test or run that covers it, and gives that test's result as it was last
run. Testbench runs are named by their ``+test=`` plusarg, assertions by the
module that holds them, and flow reports by their file under runs/. "Not run
yet" means that nothing has run for the row.

The testbench results are those of sign-off's bench check
(``signoff run signoff/pfe_top.toml --only lock,design,bench``, on the RTL of
2026-12-23, 23:37), where all ten runs passed, and of runs of ``reset_min``
from a random start state in the two-state simulator on the RTL of 00:25
(``+verilator+rand+reset+2`` with seeds 7, 11 and 31, all BENCH PASS). Sign-off
itself runs ``reset_min`` from a random start state too: the design's bench
description gives ``+verilator+rand+reset+2 +verilator+seed+7`` for that run.

.. list-table::
   :header-rows: 1
   :widths: 6 22 36 36

   * - case
     - finding
     - test or run
     - result as last run
   * - R1
     - next batch clears live accumulators
     - bench ``counts_large`` and ``workload``, and assertions in
       ``pfe_tile`` (no LOAD while a slot is in use, no record before the
       unload ends)
     - pass
   * - R2
     - tiles cannot tell their own LOADs
     - bench ``distinct``, and the tile-number assertion in ``pfe_top``
     - pass
   * - R3
     - part batches compute phantom or repeated pairs
     - bench ``counts_small`` and ``counts_large``, and ``full_stores``
       (both stores full in one step, ``make bench-full``)
     - pass; ``full_stores`` passed on 12-24 at 15:45 (BENCH PASS at cycle
       78,529)
   * - R4
     - force-store bank conflicts
     - bench ``counts_small`` (``count_2_0``, ``count_9_3``,
       ``count_10_3``, ``count_11_3``), and the bank assertion in
       ``pfe_force_store``
     - pass
   * - R5
     - link deadlock on a shared buffer
     - bench ``link``
     - pass
   * - R6
     - link credits across a one-sided reset
     - bench ``reset``, and the credit checks of the bench's link peer
     - pass
   * - R7
     - register access that meets ``rst_n``
     - bench ``reset_min`` from a random start state
     - pass, in sign-off from a random start (seed 7) and by hand from
       random starts with seeds 7, 11 and 31. Before the RTL's assertions waited for four
       cycles of reset, the random-start run stopped on a tile assertion at
       time 0.
   * - R8
     - gated flops miss the synchronous reset
     - bench ``reset``, and sign-off's bench runs on the netlists
     - pass: ``reset`` passes on the RTL, and the netlist runs (gatesim) of
       the whole sign-off runs passed: the tile's (12-24 04:32) and the top's
       on run P (12-24 05:44, 20 of 20 items).
   * - R9
     - slot count and hold threshold limit the rate
     - bench ``workload`` (``FIGURE pairs_per_cycle``, goal 15.0) and
       *Slot cycle model*
     - pass: 15.222 on 384 home and 1,024 halo beads (sign-off's bench
       check, commit 14779a7); the cycle model gives 15.22 there.
   * - R10
     - one stage per multiply does not close
     - placed timing of ``pfe_tile`` at SS and its SLVT share,
       *Tile placement at full size*
     - met: the routed tile's worst setup slack is +13.1 ps at SS and its
       SLVT share 9.6% (whole sign-off of the tile, 12-24 04:32, *Tile
       sign-off*)
   * - R11
     - core sized before the scan swap
     - utilization of the placed tile and top,
       *Tile placement at full size* and *Top placement at full size*
     - tile 65.7% placed, after repair (run of 22:29), top 62.9% (run I,
       with the tile's views from its placed layout); both cores are sized
       from the area after the scan swap (*Elvan-PFE plan*, "Utilization":
       tile 7,907.0 um2 at 64%, top 120,678 um2 at 62%), and the routed
       top of run P stands at 63.4%
   * - R12
     - sizing rule may halve the rate
     - *Tile cell counts for one and two force pipelines* (tile cells for ``NUM_PIPES`` 1 and 2)
     - 42,085 cells with two pipelines and 26,270 with one (22:40), so
       the rule keeps two
   * - S1
     - position difference across the 16-bit wrap
     - bench ``review`` (case ``wrap``)
     - pass
   * - S2
     - parameter write during a step
     - bench ``registers``
     - pass
   * - S3
     - reset asserted asynchronously into synchronous logic
     - bench ``reset_min`` and ``reset``, and sign-off's clock-domain
       crossing check
     - ``reset`` passes, ``reset_min`` as for R7. The top's crossing check
       (``--only crossings``) passed at 22:46 (2 reset crossings, 3
       synchronized and 3,179 qualified bits) and again on the placed top
       of run I (8 of 8 items).
   * - S4
     - halo force without its owner's tag
     - every bench run with halo beads (``nl_tx`` flits against the
       model)
     - pass
   * - S5
     - next step's halo records lost at the end of OUTPUT
     - bench ``review`` and ``link``
     - pass
   * - S6
     - both resets at power-up: the handshake's clk side still unknown
     - four-state reset check of the top's final netlist (make
       reset-check-top)
     - found by the check's first version (12-24 09:12: ``ie_in_ready``
       unknown from clk edge 13 with the first cfg_clk edge 2.2 to 4.9 ns
       after the resets fall); with the power-up rule every power-up run
       passes and ``below_power_up_minimum`` fails as it must (make
       reset-check-top on run Z's netlist, 12-24 13:45)
   * - S7
     - the two levels placed different tap cells, so sign-off's wells item
       at the top found no tap for the tiles' n-wells
     - sign-off's lvs check of the top (``signoff run signoff/pfe_top.toml
       --only lvs``)
     - found as the open wells item of run Z (1,352 n-wells reach no tap);
       with the tile's tap cell at both levels, lvs passed 7 of 7 on run Z1
       (12-24 15:46: 0 n-wells reach no tap)
   * - P1
     - release 1.1's bars at release 1.0's figures
     - the top's release run and whole sign-off of release 1.1, flat timing
       and the port register skew, against the bars (*Release 1.1 runs of
       12-25*, "The release bars")
     - the top's release run of run 11K (release 1.1, 12-25 06:46 to 07:53):
       SIGNOFF PASS, 31 checks; setup +10.5 ps at SS, hold +5.0 ps at FF, port
       register skew 15.1 ps; flat timing in ``make signoff`` +10.5 / +4.7 ps:
       these four bars met; the other bars and their figures are in the run
       record (run 11H, the first build: the same four met, with SIGNOFF
       PASS, 31 passed, 12-25 03:53-04:34)
   * - P2
     - the cell target as the sum of the class targets
     - the cause report by net (``make cause-top``, *Setup repair by net*)
       and ``make cells-top`` on the final database, class by class
     - the cause report of run Z1: 13,222 setup-repair buffers on 4,714
       nets against a bound of 835 (12-25 01:18), so the target of 7,000
       stands; on release 1.1 (run 11H) 3,964 setup-repair cells, bound 112
       for its 3,169 buffers. ``make cells-top`` on run 11K: 35,668 cells
       against about 31,600 (hold buffers 3,131 against 2,700, the
       electrical repair's buffers 7,181 against 440): not met
   * - P3
     - the recovery ECO first on run Z1, to a whole sign-off; run MERGED2's
       failure traced
     - the recovery stage on run Z1's database (run 11Z2): router markers,
       extraction, whole sign-off; MERGED2's cause (*Release 1.1 runs of
       12-25*, "The recovery ECO")
     - on run Z1's database the stage left 0 router markers and a clean
       extraction; run 11Z1 failed sign-off's electrical check (100
       scan-enable pins at 421 ps), and run 11Z2, which keeps the scan
       enable's tree, passed the whole sign-off (SIGNOFF PASS pfe_top, 31
       passed, 12-25 03:41); MERGED2's cause (a short left by an overflowed
       incremental route and nothing to mend it) and the mending are in the
       run record
   * - P4
     - the RTL stays at 2a1f879; the power target on the top's own part
     - sign-off's lock, rtl and equiv checks on the release 1.1 top; the
       power split in the run record
     - the RTL is 2a1f879's; the top's release run of run 11K passed
       lock, rtl and equiv (12-25 06:46 to 07:53); the power split is in the
       run record: the plan's split holds 60.27 mW of the SRAMs' own
       Liberty power, and the top's own cells draw 9.92 mW against 10.00
       mW
   * - P5
     - release 1.1 a new implementation; the abstract as released
     - sign-off's frozen check (pins, pin order, outline, ports) against
       release 1.0's global placement, in the top's release run; the README's
       section "Release 1.0"
     - frozen passed 4 of 4 items in the top's release run of run 11K;
       the README's section "Release 1.0" gives the rebuild from 47425fa
   * - E1
     - a synthesized cone cannot be put on the spare mix; the stage computes
       only the difference and checks the spares in reach before routing
     - the qualification changes in eco/ (``make metal-eco-tile``,
       ``metal-eco-top``) and ``make metal-eco-tile-too-large``
     - the tile's change (a mark on a repeated FLUSH) on the release 1.2
       tile (run 12M): one changed and two new registers, a patch of 4
       NAND2, 2 NOR2, 4 INV, 1 AO22, 1 AOI21 and 2 flops, on the same spares
       in four clusters, 26 nets rerouted; the too-large change stopped at
       the fit check (683 gates, ``g111`` a NAND2 without a free spare within
       20 um). The top's change (STATUS bit 6) on the release 1.2 top (run
       13G): one changed and one new register, a patch of 1 NAND2, 1 NOR2, 2
       INV, 2 AOI21 and a flop on the same spares in clusters 33 and 81, 16
       nets rerouted. Earlier it fitted on run 12H's top and not on run 12J's
       (8 gates, one free NAND2 within 40 um of the register port); run 12T
       first put its register on a ``cfg_clk`` spare flop, and the fit now
       takes one of the register's own clock
   * - E2
     - release 1.0's placement rebuilt on release 1.0's own tile views
     - ``make check-pins-top`` and the top's frozen check, with the tile
       views of commit b6802e6 rebuilt by ``make views-release-1.1``
     - the rebuilt tile of b6802e6 came out byte for byte (final DEF
       16e8127c, LEF 95dbbd73, SS Liberty ff98dd28); release 1.0's global
       placement on it kept its md5 (02aac9dc) and ``check-pins-top``
       passed (12-26 00:36) before the whole sign-off of run 13G, the
       release 1.2 top, whose frozen check passed 4 of 4 against that
       placement
   * - E3
     - spare flops are scan flops in the chains, D held low
     - the chain check and the scan flush of both levels; the spare report's
       scan part
     - tile (run 12M): 114 spare flops, all in chains; chains of 1,401 to
       1,406 flops (release 1.1: 1,389 and 1,390); the flush passed (8
       chains, 11,403 bits) and failed on the cut chain (718 errors).
       Top (run 13G): 164 spare flops, all in chains with D on their
       cluster's tie-low net; the top's ``clk`` chains hold 12,374 to 12,434
       flops with the tiles' (release 1.1: 12,272 to 12,280) and its
       ``cfg_clk`` chain 83 (74); the flush passed (9 chains, 24,884 shifts,
       0 errors) and failed on the cut chain (6,241 errors)
   * - E4
     - the mix names an AO22 (the kit has no 2:1 mux)
     - the spare report by type at each level
     - tile: 57 AO22x1 among the 741 spares of 57 whole clusters; top (run
       13G): 82 AO22x1 among the 1,066 spares of 82 whole clusters (139.5
       um2, 2.09% of the other standard cells), farthest logic cell 34.45 um
       from a whole cluster
   * - E5
     - each ECO result has its own configuration, judged by a whole run
     - ``make metal-eco-signoff-tile`` and ``metal-eco-signoff-top``
       (``signoff/pfe_tile_eco.toml``, ``signoff/pfe_top_eco.toml``)
     - the tile's change: SIGNOFF PASS, 28 checks (frozen base layers, pins,
       pin order, outline and ports; equiv with the resynthesized netlist;
       bench with the change's test patch), cells added, removed, resized and
       moved 0, nets rerouted 26; the top's change on run 13G: SIGNOFF PASS,
       30 checks (frozen base layers, pins, pin order, outline and ports;
       equiv, 9,407 registers' next states; bench with its test patch; setup
       +8.1 ps, hold +4.2 ps; routing, drc, lvs), cells added, removed,
       resized and moved 0, nets rerouted 16. On run 13E the same change
       failed setup at its new register (-39.7 ps), whose spare flop's
       clock came early; release 1.2's top balances the spare flops' trees
       on the global routes

