Elvan-PFE design review
=======================

The architecture plan was reviewed before any RTL was written, against the
requirements, by working concrete cases through it. Each row below is one
fault that the review showed with a failing case (R1 to R12, as numbered in
*Elvan-PFE design review of the architecture plan*), followed by five cases
found by a second reading of the plan (S1 to S5), and the cases of the
review of release 1.1 (P1 to P5) and of release 1.2 (E1 to E5) below. Nothing was run for the
second reading. Its cases were settled by a decision in the specification.

Severity is high for a wrong result, a lost update or a deadlock, medium for a
target that is missed or at risk, and low for a risk that the existing rules
already bound. Where a test is a testbench run, it is named by its ``+test=``
plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - R1
     - FLUSH leaves tile 7 about 16 cycles after it enters. If the next
       PARAM and LOADs follow at once, they clear accumulators and replace
       records while tile 0 still has candidates in its pipelines and 128
       UNLOAD records wait in the merge.
     - high
     - The feeder starts the next batch, or OUTPUT, only when the merge has
       written one UNLOAD record per home bead of the batch and its
       read-modify-write pipeline is empty.
     - ``counts_large`` and ``workload`` (8 batches each, force for force
       against the model), and the tile's assertion that no LOAD meets an
       entry with pairs in flight.
   * - R2
     - The eight tiles are one netlist and no port carries a tile number, so
       every copy keeps the same 16 LOADs, or none.
     - high
     - PARAM carries tile number 0 from the feeder, and each tile keeps the
       number it receives and forwards it plus one.
     - ``distinct`` (128 home beads with distinct forces, checked bead by
       bead), and the top's assertion that tile t forwards PARAM with
       index t + 1.
   * - R3
     - With 1,000 home beads, the last batch has 104. Sending 128 LOADs reads
       stale rows, and sending 104 leaves the previous batch's beads in 24
       entries, which pair and unload again. A count of 0 has no batch
       count.
     - high
     - A valid bit per entry, cleared by PARAM and set by LOAD. LOADs only
       below HOME_COUNT, ceil(HOME_COUNT / 128) batches, none for 0. Invalid
       entries never match and are never unloaded.
     - ``counts_small`` (home counts 0, 1, 2, 9 to 11, 127, 129, 130) and
       ``counts_large`` (1,000 and 1,024 home beads, 0 and 1,024 halo
       beads).
   * - R4
     - With 1,001 home beads, candidates 1,000 and 1,024 share bank 0 and
       can pop in consecutive cycles, so the second read comes before the
       first write and an update is lost. With 2 home beads, UNLOAD(1) reads
       index 1 before PARTIAL(1) is written.
     - high
     - A bank-busy interlock in the merge holds a pop while its bank has a
       read-modify-write in flight, which also covers a repeated index.
       Each tile unloads in entry order.
     - ``counts_small`` (counts 1 to 3 modulo 8, and the two-bead step
       ``count_2_0``), and the force store's assertion that no bank takes a
       read and a write in one cycle.
   * - R5
     - If halo records (taken only in IDLE) and remote forces (taken always)
       share one buffer, a node in IDLE blocks its neighbor's forces, the
       neighbor's OUTPUT never ends, and both wait.
     - high
     - Two credit classes with their own 8-flit buffers and credit wires.
       Forces are taken in every phase, and OUTPUT ends when the node's own
       flits are sent.
     - ``link`` (remote forces and halo records interleaved on ``nl_rx`` in
       every phase, with the peer holding credits).
   * - R6
     - After a reset of one side, credits are either never returned, so the
       link hangs, or restated on top of those the peer still holds, so it
       overruns the buffer.
     - high
     - ``nl_up`` and ``nl_peer_up``. While either is low the transmitter
       holds its credits at 0 and the receiver empties its buffers. When
       both are up, 8 credits per class are returned. Lost flits set
       ERROR.LINK_LOST.
     - ``reset`` (``rst_n`` alone in mid-traffic, and the peer's reset with
       flits in flight, each followed by a full step). The bench's link peer
       checks that no class ever holds more than 8 credits.
   * - R7
     - A read is acknowledged in clk and captured in cfg_clk some cycles
       later. A ``rst_n`` in that window clears the acknowledge and the hold
       register, so ``cfg_ack`` rises with partial data or the access runs
       twice.
     - medium
     - The clk side of the handshake follows ``cfg_rst_n``, synchronized. A
       request that meets ``rst_n`` waits and is performed once after it,
       and the acknowledge falls only after the request.
     - ``reset_min`` (each reset at its minimum length in each clk cycle of
       a read and of a write, alone and together).
   * - R8
     - Flops behind a closed clock gate never see the synchronous reset, and
       a slot keeps its valid and mask bits through ``rst_n`` in mid-step.
     - high
     - The synchronous reset is ORed into every clock gate's enable.
     - ``reset`` (``rst_n`` in mid-step with busy slots and pipelines, then
       a full step), and sign-off's runs of the bench on the netlists.
   * - R9
     - With 8 slots and a ready/hold threshold, tile 7's round trip of 17 to
       18 cycles leaves it 3 working slots in a full-match run, and the rate
       is 12.0 to 15.0 pairs per cycle.
     - medium
     - Slot credits in the feeder, one returned for each PARTIAL accepted,
       and no hold port. A cycle model of the slot lifetime sizes the slots
       (8 at least).
     - ``workload`` (``FIGURE pairs_per_cycle``, goal 15.0), and the slot
       cycle model's run record in runs/.
   * - R10
     - A 13 x 13 to 16 x 16 multiply in one stage does not close at
       740.7 ps with scan, 25 ps uncertainty and 5% derate inside the SLVT
       share.
     - medium
     - Every multiply takes two stages (carry-save, then the
       carry-propagate add merged with the next add). The pipeline has 15
       stages, and the slots are sized from that depth.
     - Placed timing of the tile at SS with scan flops, clock gates, derate
       and uncertainty, and the SLVT share of the placed tile, in runs/.
   * - R11
     - A tile core sized from the plain flops starts placement near 75%
       after the scan swap adds 15 to 19% of area.
     - medium
     - The core is sized from the area after the swap, and both levels'
       utilization is measured on the placed, scan-swapped design.
     - The project's utilization script on the placed tile and top, in
       runs/.
   * - R12
     - One pipeline is two thirds of a tile, so "nearest 38,000 cells"
       halves the rate for a tile of more than about 45,600 cells.
     - low
     - None. The requirements set the sizing rule. The risk is met by
       counting cells at the first synthesis and removing wasteful logic
       before the choice, which is recorded.
     - The first synthesis's cell count per tile for both values of
       ``NUM_PIPES``, in runs/.
   * - S1
     - A difference across the 16-bit wrap is read as a large positive or
       negative number depending on the unit, so a pair near the boundary
       is lost or counted twice.
     - high
     - Differences are taken modulo 65,536 and read as signed 16 bits in the
       match units, the pipelines and the model (*Elvan-PFE interface*,
       "Bead record").
     - ``review`` (case ``wrap``: pairs on both sides of zero on each axis).
   * - S2
     - A write to a parameter register during a step changes the batches
       after it, so one step mixes two parameter sets.
     - medium
     - Writes to STEP, A_IJ0 to A_IJ9, GAMMA and SIGMA while busy are
       ignored and set ERROR.PARAM_BUSY.
     - ``registers`` (parameter writes in BATCH, then the step against the
       model and the registers read back).
   * - S3
     - A reset that falls asynchronously into logic that uses it as
       synchronous data reaches D inputs inside their setup windows.
     - medium
     - Each reset passes through a plain two-flop synchronizer, so both
       assertion and release are synchronous. The delay is counted in the
       minimum reset length.
     - ``reset_min`` and ``reset``, and sign-off's clock-domain crossing
       check.
   * - S4
     - A returned halo force carries nothing that leads it to the bead's
       owner, and the plan's flit kinds for the two directions disagree.
     - high
     - A 4-bit source tag in halo records (bits 125:122), kept in the bead
       store's spare bits and returned in the force flit. One force kind
       (10) serves both ways.
     - Every run with halo beads compares each ``nl_tx`` flit, tag
       included, with the model's, and the case files give the halo records
       random tags.
   * - S5
     - Halo records of the next step, waiting in the class 0 buffer, are
       lost or counted in the old step because the reset of the counts is
       not defined.
     - medium
     - Both counts are cleared in hardware in the cycle in which OUTPUT
       ends, before IDLE takes any record.
     - ``review`` (halo records and a home record of the next step waiting
       during OUTPUT), and ``link``.
   * - S6
     - With both resets asserted together at their earlier minimum lengths
       (8 clk and 4 cfg_clk cycles), the clk side of the register
       handshake, which only ``cfg_rst_n``'s two synchronizers clear, can
       still hold its power-up state when the clk-domain logic leaves reset
       at the fourth clk edge after ``rst_n`` rises; one register access
       with unknown fields can then be performed.
     - high
     - A power-up rule in *Elvan-PFE interface*, "Resets": both resets are
       asserted together at power-up, and ``rst_n`` stays low for at least
       8 clk cycles and until at least 3 cfg_clk cycles after
       ``cfg_rst_n`` falls. The RTL is unchanged: no logic can clear the
       handshake before its own reset arrives, and ``rst_n`` alone must
       not clear it (R7).
     - The four-state reset check of the top's final netlist (make
       reset-check-top): the power-up at ten cfg_clk phases at the new
       minimum, and the run ``below_power_up_minimum`` (``rst_n`` at 8 clk
       cycles), which must show the unknown ``ie_in_ready``.
   * - S7
     - The tile's rows hold ``TAPCELL_ASAP7_75t_R`` and the top's
       ``TAPCELL_ASAP7_75t_L``, two masters of the same class and
       footprint. A well check that takes as taps the cells of the masters
       that the judged level places finds no tap for any n-well inside the
       tiles of the merged top.
     - medium
     - Both levels place the tile's tap cell (``TOP_TAP_CELL`` in the top's
       flow); the tile and its views are unchanged.
     - Sign-off's lvs check of the top: its wells item (1,352 n-wells
       without a tap on run Z, 0 on run Z1).

Review of the plan for release 1.1
----------------------------------

One reading of the plan's section for release 1.1 (*Elvan-PFE plan*,
"Release 1.1") against the requirements and release 1.0's records, looking for
failures against budgets and targets (P1 to P5). The tests and runs are in
*Elvan-PFE review table*.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - finding
     - severity
     - fix in the plan
     - test or run
   * - P1
     - Bars under release 1.0's figures (setup +4.3 ps, hold +3.0 ps, port
       register skew within 37 ps, flat timing "met") would let the SLVT
       recovery and the hold trim spend up to 1 ps of setup, 1 ps of hold
       and 14 ps of skew unseen; runs W and X read +0.3 ps of hold at
       sign-off after a trim to the flow's margin plus 2 ps.
     - medium
     - Bars at release 1.0's figures: setup at least +5.3 ps at SS, hold
       at least +4.0 ps at FF, flat timing at least +5.4 / +4.0 ps, port
       register skew at most 22.8 ps; the ECO margins from these bars plus
       the measured gap between the flow's extraction and sign-off's.
     - The whole sign-off and the release run of the release 1.1 top, flat
       timing and the port register skew, each figure against its bar.
   * - P2
     - The cell target did not follow from the class targets: with 7,000
       setup-repair cells and the unchanged classes, 31,000 cells would
       leave 2,145 hold buffers, under every run that kept hold above
       +3 ps; and a delay-optimal repeater count is no lower bound for a
       net with slack.
     - medium
     - The cell target is the sum of the class targets (about 31,600); the
       bound of each net comes from its slack and slew limit, and a bound
       over 7,000 would become the setup-repair target.
     - The cause report by net (``make cause-top``) and ``make cells-top``
       on the final database, class by class.
   * - P3
     - The evidence for the recovery ECO came from runs on another
       database and older tile views, judged on slack, clocks and
       electrical only, and the failure on the release views (run MERGED2)
       was not traced.
     - medium
     - The recovery stage runs first on run Z1's database, to 0 router
       markers, a clean extraction and a whole sign-off; MERGED2's failure
       is traced to its cause and mended there.
     - The recovery stage on run Z1: markers, extraction, whole sign-off;
       MERGED2's cause in the run record.
   * - P4
     - An RTL change would reopen the tile's sign-off (its bench is the
       top's), and equivalence proves a netlist against its own RTL only.
     - medium
     - The RTL stays at 2a1f879; only the flow's register cloning is
       allowed; the power target is stated on the top's own part.
     - Sign-off's lock, rtl and equiv checks on the release 1.1 top; the
       power split in the run record.
   * - P5
     - The job rebuilds the top from placement on, so it is a new
       implementation, not an ECO that keeps the frozen scripts; after it,
       make builds release 1.1 and release 1.0 only from its commit.
     - low
     - Release 1.0 stays buildable from 47425fa; the top's outline, pins,
       pin order and ports stay as released, shown by sign-off's frozen
       check against release 1.0's placement database.
     - The frozen check in the release 1.1 top's sign-off; the README's
       line on rebuilding release 1.0.

Review of the plan for release 1.2
----------------------------------

One reading of the plan's section for release 1.2 (*Elvan-PFE plan*, "Release
1.2") against the requirements, the released tile's netlist and sign-off's
checks, looking for a change that the stage could not make and for checks
that would prove nothing (E1 to E5). The tests and runs are in *Elvan-PFE
review table*.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - finding
     - severity
     - fix in the plan
     - test or run
   * - E1
     - A synthesized fan-in cone cannot be put on the spare mix: in the
       released tile 21,422 of 30,540 combinational cells have functions
       outside the mix (FAx1, AO32x1, AND2, OR2, OA332x1, AO221x1), the pair
       scheduler's registers have cones of 204 gates at the median, and a
       20 um circle at 1% spares holds about five clusters, some 35 gates.
       Copying whole cones stops at the first gate.
     - high
     - The stage computes only the difference: each changed register's new
       next state over nets that the base already holds, synthesized with
       every cell outside the mix barred, and checked against the spares in
       reach before anything is routed.
     - The qualification change at each level: the patch's cells by type
       against the spares used; the stage seen to fail on a patch that
       needs more spares than lie near.
   * - E2
     - The top's frozen check would be rebuilt on the wrong tile: release
       1.0's global placement is rebuilt with the tile views of the same
       build, which release 1.2 changes, so the rebuilt start would be
       synthesized and placed against other tile arcs.
     - medium
     - Release 1.0's placement is rebuilt on release 1.0's own tile views:
       those of the tile of b6802e6, the same layout.
     - The top's frozen check in the release 1.2 runs and ``make
       check-pins-top``, with the tile views that the rebuild used named in
       the run record.
   * - E3
     - Plain spare flops give up full scan: a flop that an ECO uses would lie
       in no chain, and the chain check counts scan flops only.
     - medium
     - Spare flops are scan flops stitched into the chains, data inputs
       held low.
     - The chain check and the scan flush of both levels with the spares,
       chain lengths before and after in the run record.
   * - E4
     - The mix named a cell that the kit lacks: the ASAP7 libraries in use
       have no 2:1 mux.
     - low
     - The mix names an AO22.
     - The spare report by type at each level.
   * - E5
     - An ECO judged on a subset of checks cannot be signed off: a run with
       ``--only`` ends SIGNOFF PARTIAL.
     - medium
     - Each level's ECO result has its own configuration with the same
       limits and a frozen table (base layers, pins, pin order, outline,
       ports), and is judged by a whole run; the changes carry their test
       patches in eco/.
     - A whole sign-off of each qualification change's configuration,
       recorded in runs/.
