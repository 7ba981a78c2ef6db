Elvan-PFE interface
===================

Elvan-PFE computes the dissipative particle dynamics (DPD) pair forces of one
node. The integration engine loads up to 1,024 home beads, the neighbor link
delivers up to 1,024 halo beads, a register write starts a step, and the block
returns one force per home bead to the integration engine and one partial force
per halo bead to the neighbor link. This document gives everything that is seen
at the ports and registers of ``pfe_top`` and of the hardened tile
``pfe_tile``. The arithmetic of a pair force is given in the plan (Force
arithmetic) and in the reference model.

All times are in cycles of ``clk`` unless ``cfg_clk`` is named. Every signal is
active high unless its name ends in ``_n``.

Bead record
-----------

A bead record has 122 bits. It is the payload of a home record, of a halo
record and of a chain record.

===========  ========  ==================================================
bits         field     meaning
===========  ========  ==================================================
15:0         x         position, unsigned, 1/4096 of the cutoff
31:16        y         position
47:32        z         position
63:48        vx        velocity, signed
79:64        vy        velocity
95:80        vz        velocity
97:96        type      bead type 0 to 3
121:98       id        24-bit bead ID
===========  ========  ==================================================

Position differences are taken modulo 65,536 and read as signed 16-bit
numbers on every axis, in the match units, in the pipelines and in the model.
A home bead at x = 100 and a candidate at x = 65,500 are therefore 136 units
apart, and the integration engine must choose coordinates so that every pair
that should interact is less than 32,768 units apart on each axis.

Force word
----------

A force has three 21-bit two's complement components that wrap on overflow,
packed into 63 bits: fx in bits 20:0, fy in 41:21 and fz in 62:42. Because
every sum wraps, the order in which partial forces are added never changes the
result.

Top ports
---------

=====================  ====  =====  ======================================
port                   dir   width  meaning
=====================  ====  =====  ======================================
clk                    in    1      main clock, 1.35 GHz
rst_n                  in    1      clk-domain reset, active low
cfg_clk                in    1      register port clock, 200 MHz, asynchronous
cfg_rst_n              in    1      cfg_clk-domain reset, active low
ie_in_valid            in    1      home record offered
ie_in_ready            out   1      home record accepted
ie_in_data             in    128    home record, bead record in bits 121:0
ie_out_valid           out   1      force word offered
ie_out_ready           in    1      force word taken
ie_out_data            out   128    home force or passed remote force
nl_rx_valid            in    1      flit from the neighbor link
nl_rx_data             in    128    flit
nl_rx_credit           out   2      one credit returned per cycle and class
nl_tx_valid            out   1      flit to the neighbor link
nl_tx_data             out   128    flit
nl_tx_credit           in    2      credits returned by the peer, per class
nl_up                  out   1      our link logic is out of reset
nl_peer_up             in    1      the peer's link logic is out of reset
cfg_req                in    1      register request (four-phase)
cfg_we                 in    1      write when 1, read when 0
cfg_addr               in    8      register word address
cfg_wdata              in    32     write data
cfg_ack                out   1      register acknowledge
cfg_rdata              out   32     read data, valid while cfg_ack is 1
scan_en                in    1      scan shift enable
scan_in                in    9      scan inputs: 7:0 clk chains, 8 cfg_clk chain
scan_out               out   9      scan outputs
=====================  ====  =====  ======================================

Every port except the clocks, the resets, the scan ports and ``ie_out_ready``
is registered at the block edge. ``ie_out_ready`` goes straight to the load
enable of the ``ie_out_data`` and ``ie_out_valid`` registers and, through the
pops, to the class 1 buffer and the output queue.
``ie_*`` and ``nl_*`` are timed against ``clk`` and ``cfg_*`` against
``cfg_clk``.

Integration engine port
-----------------------

``ie_in`` and ``ie_out`` are valid/ready ports: a word moves in every cycle in
which both valid and ready are 1. Valid, once raised, stays up with its data
unchanged until the word moves.

``ie_in`` accepts home records only while the controller is in IDLE, the block
is out of reset, and fewer than 1,024 home records are stored. The n-th record
after the last step ended is home bead n (arrival order gives the index).
Bits 127:122 of a home record are ignored.

``ie_out`` carries two kinds of word:

============  ===============================================================
bits          home force (kind 11)
============  ===============================================================
62:0          force word
86:63         bead ID
97:87         home index
121:98        zero
125:122       zero
127:126       11
============  ===============================================================

A remote force (kind 10) that arrives on ``nl_rx`` is passed to ``ie_out``
unchanged, in every phase. In OUTPUT both kinds share ``ie_out``. When both
are waiting, they alternate; their relative order is otherwise free, and the
integration engine must add the remote forces to its own. Remote forces leave
on ``ie_out`` in their order of arrival.

Neighbor link
-------------

The neighbor link carries 128-bit flits with their kind in bits 127:126.

=====  ===========  =====  =================================================
kind   flit         class  use
=====  ===========  =====  =================================================
01     halo record  0      bead record of a neighbor's bead, with its tag
10     force        1      partial force on a bead, returned to its owner
00     reserved     1      dropped, sets ERROR.BAD_FLIT
11     reserved     1      dropped, sets ERROR.BAD_FLIT
=====  ===========  =====  =================================================

A halo record holds the bead record in bits 121:0 and a 4-bit source tag in
bits 125:122. The node's router writes the tag, and its meaning (for example
the face through which the record came) belongs to the router. The tag is kept
in the bead store and returned unchanged in the force flit of that bead, so
that the router can deliver the force to the node that owns the bead.

A force flit holds the force word in bits 62:0, the bead ID in bits 86:63 and
the tag in bits 125:122; bits 121:87 are zero. The same kind serves both ways:
what one node sends as the partial force on a halo bead, its neighbor receives
as a remote force on one of its home beads.

Flow control uses credits, one per receive buffer entry, in two classes. The
receiver has an 8-flit buffer for each class. The transmitter may send a flit
of a class only while it holds a credit of that class, and a flit's class is
given by its kind. ``nl_rx_credit[c]`` is 1 for one cycle for every class-c
entry that the receiver frees. Class 0 entries are freed only while the
controller is in IDLE, when the halo record is written to the bead store; class
1 entries are freed when the force moves on ``ie_out``. A reserved flit is
dropped as it arrives, ahead of any forces waiting in the class 1 buffer.

``nl_up`` is 1 while our link logic is out of reset. While ``nl_up`` or
``nl_peer_up`` is 0, the transmitter holds its credit counts at zero and sends
nothing, and the receiver empties both buffers and returns no credits. In the
first cycle in which both are 1, the receiver starts to return 8 credits per
class, one per cycle and class. A peer therefore never holds more than 8
credits of a class. ``nl_tx_valid`` and ``nl_rx_credit`` can still be 1 in the
cycle in which ``nl_peer_up`` falls and in the next one.

Flits in flight across a reset of one side are lost. When ``nl_peer_up`` falls
while our transmitter has sent flits whose credits have not come back, ERROR.
LINK_LOST is set. A halo record that is taken from the class 0 buffer while
1,024 halo records are stored is dropped, its credit is returned, and
ERROR.HALO_OVERFLOW is set.

Only force flits are sent on ``nl_tx``: the node sends the partial force of
every stored halo bead in OUTPUT, zero forces included.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on
``cfg_clk``:

1. The requester sets ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``; they stay unchanged until ``cfg_ack`` rises.
2. The block performs the access once and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` holds the register's value from the cycle in which the read
   was performed, and stays stable while ``cfg_ack`` is 1.
3. The requester lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. A new request may start in the next cfg_clk
   cycle.

The request is synchronized into ``clk``, the access is made in the clk domain,
and the read data is captured in cfg_clk flops after the synchronized
acknowledge. ``cfg_ack`` rises at the fourth cfg_clk edge after the edge that
first samples ``cfg_req`` high, or at the fifth when the acknowledge's
synchronizer misses an edge. The clk side takes under one cfg_clk cycle of
that, since ``clk`` is almost seven times faster.

Register map
------------

Addresses are word addresses on ``cfg_addr``. The registers live in the clk
domain and take one access at a time, in the clk cycle in which the
synchronized request is performed. Bits outside a register's fields read 0,
and write data outside them (``cfg_wdata[31:24]`` always) is ignored. No read
has a side effect. Every register takes its reset value under ``rst_n``;
``cfg_rst_n`` alone resets none of them. "In a step" means that STATUS.busy
is 1, from the cycle after the START write until OUTPUT ends.

.. list-table::
   :header-rows: 1
   :widths: 8 14 30 7 9 32

   * - address
     - register
     - fields
     - access
     - reset
     - in a step
   * - 0x00
     - CTRL
     - bit 0 START: 1 starts a step
     - W
     - reads 0
     - START is refused and sets ERROR.START_BUSY. A write with bit 0 at 0
       does nothing, in a step or not.
   * - 0x01
     - STATUS
     - bit 0 busy; bit 1 done, set when OUTPUT ends and cleared by START;
       bits 3:2 phase (0 IDLE, 1 CLEAR, 2 BATCH, 3 OUTPUT); bit 4 the value
       of ``nl_up``; bit 5 ``nl_peer_up``, registered once
     - R
     - 0x00
     - Reads busy 1, done 0 and the present phase.
   * - 0x02
     - ERROR
     - bit 0 START_BUSY, bit 1 PARAM_BUSY, bit 2 LINK_LOST, bit 3
       HALO_OVERFLOW, bit 4 BAD_FLIT; each bit stays set until cleared
     - R, W1C
     - 0x00
     - Writing 1 to a bit clears it, in a step or not. A bit that is set by
       its event in the cycle of the clearing write stays set.
   * - 0x03
     - STEP
     - bits 23:0 step number, an input of the random term's hash
     - RW
     - 0
     - A write is refused and sets ERROR.PARAM_BUSY. A read returns the
       value that the step uses.
   * - 0x04
     - HOME_COUNT
     - bits 10:0 home records stored, 0 to 1,024
     - R
     - 0
     - Holds the step's count, since ``ie_in`` is closed. Returns to 0 in
       the cycle in which OUTPUT ends.
   * - 0x05
     - HALO_COUNT
     - bits 10:0 halo records stored, 0 to 1,024
     - R
     - 0
     - As HOME_COUNT. Halo records that arrive in a step wait in the class 0
       buffer and are not counted.
   * - 0x06
     - GAMMA
     - bits 7:0 dissipative coefficient
     - RW
     - 0
     - As STEP.
   * - 0x07
     - SIGMA
     - bits 7:0 random coefficient
     - RW
     - 0
     - As STEP.
   * - 0x08 to 0x11
     - A_IJ0 to A_IJ9
     - bits 7:0 conservative coefficient of one unordered type pair, in the
       order 0-0, 0-1, 0-2, 0-3, 1-1, 1-2, 1-3, 2-2, 2-3, 3-3 (A_IJ0 at
       0x08, A_IJ9 at 0x11)
     - RW
     - 0
     - As STEP.
   * - 0x12
     - CYCLES
     - bits 31:0 cycles in which the controller is not in IDLE
     - R
     - 0
     - Cleared by START, counts up through CLEAR, BATCH and OUTPUT (whose
       end item 4 of "Step sequence" gives), and holds its value after the
       step. A read returns the count so far.
   * - 0x13
     - PAIRS
     - bits 31:0 pairs computed, beyond the fine cutoff included
     - R
     - 0
     - Cleared by START. Each candidate's pairs, summed over the eight
       tiles, are added when its partial forces are merged.
   * - 0x14
     - STALL_CYCLES
     - bits 31:0 BATCH cycles in which a candidate was due but a tile had
       no free slot
     - R
     - 0
     - Cleared by START, counts during BATCH.
   * - 0x15
     - CAND_CYCLES
     - bits 31:0 cycles from each batch's first CAND issued to its last
       PARTIAL merged, summed over the batches
     - R
     - 0
     - Cleared by START, counts during BATCH.
   * - 0x16 to 0xFF
     - (unmapped)
     - none
     - --
     - reads 0
     - A write is ignored and sets no error bit.

The workload figure of the specification is PAIRS over CAND_CYCLES. The
counters are 32 bits wide and do not saturate. A full step takes about 55,000
cycles, far below their range.

Between steps every RW register may be written in any order. The feeder puts
STEP, GAMMA, SIGMA and A_IJ0 to A_IJ9 into the PARAM record of every batch
(see "Tile ports"), and because writes to them are refused in a step, every
batch of a step uses the values that stood at its START.

Step sequence
-------------

1. IDLE. Home records arrive on ``ie_in`` and halo records on ``nl_rx``, in
   any order and in any mix.
2. A write of CTRL.START in IDLE starts the step. The step takes every home
   record accepted on ``ie_in`` up to and including the clk cycle of the
   write (HOME_COUNT counts the last of them up to two cycles later), and
   every halo record taken from the class 0 buffer before that cycle. A halo
   record is taken at the earliest in the second cycle after it arrives on
   ``nl_rx``, one per cycle in arrival order, and never in the cycle after a
   home record is accepted.
   ``ie_in_ready`` is 0 from the next cycle, and later halo records wait in
   the class 0 buffer. The controller enters CLEAR and zeroes the force
   store (256 cycles).
3. BATCH. The step runs ceil(HOME_COUNT / 128) batches; with no home beads it
   runs none. Batch b loads home beads 128b to 128b + 127 (those below
   HOME_COUNT) and then streams, as candidates, the home beads from 128b + 1
   to HOME_COUNT - 1 and every halo bead, one every 4 cycles at most. Home
   beads up to 128b are not streamed in batch b, because the pair-once rule
   gives them no pair there.
4. OUTPUT. The home forces go to ``ie_out`` in index order, and then the
   partial forces of the halo beads go to ``nl_tx`` in slot order. The first
   halo force can leave on ``nl_tx`` while the last home force still waits on
   ``ie_out``. OUTPUT ends in the second cycle after the cycle in which the
   last home force moves on ``ie_out``, and in the cycle after the last halo
   force is sent on ``nl_tx``, whichever is later. For example, a step of 10
   home beads whose START is performed in cycle 932 and whose last home force
   moves in cycle 1,300 reads CYCLES 370 (1,300 - 932 + 2).
5. In the cycle in which OUTPUT ends, HOME_COUNT and HALO_COUNT return to 0,
   STATUS.done is set, and the controller is in IDLE from the next cycle. A
   START performed in the cycles between the last move and the end of OUTPUT
   is refused with START_BUSY, as in any cycle of a step. ``ie_in_ready`` is 1
   again from the second cycle after OUTPUT ends. Records that arrive from the
   next cycle on belong to the next step, including halo records that were
   already waiting in the class 0 buffer.

A pair of home beads i and j is computed once, in the batch of the lower
index. A home bead and a halo bead are always paired. A pair is computed when
all three axis differences are below 4,096 in magnitude; a pair beyond the
cutoff (r squared of 2^24 or more) gives a zero force.

Where requests meet
-------------------

* CTRL.START while busy is ignored and sets ERROR.START_BUSY.
* A write to STEP, GAMMA, SIGMA or A_IJ0 to A_IJ9 while busy is ignored and
  sets ERROR.PARAM_BUSY, so every batch of a step uses the values of the START.
* A write to ERROR that meets a new error in the same cycle leaves the new
  error set.
* Register accesses never meet one another, since the handshake carries one
  at a time.
* A home record accepted in the cycle of the START write belongs to the step,
  and a halo record still in the class 0 buffer in that cycle belongs to the
  next one (item 2 above).
* A home record and a halo record arriving in the same cycle are both stored;
  they use different index ranges, and their order is free.
* A remote force that arrives while ``ie_out`` is busy waits in the class 1
  buffer, whose credits throttle the peer.
* ``ie_out_ready`` held at 0 stops OUTPUT and the passing of remote forces,
  but no flit is lost.

Resets
------

Both resets are asserted and released synchronously: each passes through a
plain two-flop synchronizer (``pfe_sync``) in its own clock domain. The
clk-domain reset then passes two distribution registers, one of them beside
each tile, so the top's clk-domain logic enters reset at the fourth clk edge
after ``rst_n`` is sampled low and leaves it at the fourth edge after ``rst_n``
is sampled high. Each tile registers its reset once more at its edge, so the
tiles follow one edge later. ``ie_in_ready``, ``ie_out_valid``,
``nl_tx_valid``, ``nl_rx_credit`` and ``nl_up`` are registers of the top's
clk-domain logic and change at that same fourth edge: with ``rst_n`` sampled
low at edge 71, ``nl_up`` is 0 after edge 75, and sampled high at edge 91, it
is 1 after edge 95. The cfg_clk side enters and leaves reset at the second
cfg_clk edge after ``cfg_rst_n`` is sampled, and ``cfg_ack``, one of its
registers, falls at that same edge. Both clocks must run during a reset.
``cfg_clk`` may stop while ``cfg_req`` and ``cfg_ack`` are 0 and ``cfg_rst_n``
is high.

``rst_n`` alone resets all clk-domain logic except the register port's
handshake: the controller returns to IDLE, HOME_COUNT and HALO_COUNT to 0, the
registers and counters to 0, the tiles are emptied, ``nl_up`` falls, and both
receive buffers are emptied. The bead store and the force store keep their
contents, which the next step does not read before it writes them. While the
clk-domain logic is in reset, ``ie_in_ready``, ``ie_out_valid``,
``nl_tx_valid`` and ``nl_rx_credit`` are 0, and flits on ``nl_rx`` are
ignored. A register request that meets ``rst_n`` waits until the clk-domain
logic is out of reset, and is then performed once.

``cfg_rst_n`` alone resets the register port: ``cfg_ack`` falls, the cfg_clk
side and the clk side of the handshake return to idle, and the read data
register is cleared. An access in progress is abandoned. A write that had
already reached the clk domain has taken effect; one that had not is lost. The
requester must lower ``cfg_req`` during ``cfg_rst_n``. With ``cfg_req`` low,
the requester may then change ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``. The
clk-domain logic and the step carry on.

At power-up both resets are asserted together. ``rst_n`` then stays low for at
least 8 clk cycles and until at least 3 cfg_clk cycles after ``cfg_rst_n``
falls, so that the clk side of the handshake is idle before the clk-domain
logic leaves reset. Only ``cfg_rst_n`` clears that side, through its own
synchronizer and a second one in clk. If ``rst_n`` rose first, that side could
still hold its power-up state and perform one register access with unknown
fields.

=====================  ===============================  ==================================
reset                  minimum low time                 what it must clear
=====================  ===============================  ==================================
rst_n                  8 clk cycles                     synchronizer (2), reset
                                                        distribution to the tiles (2),
                                                        every flop behind a clock gate (1)
cfg_rst_n              4 cfg_clk cycles                 synchronizer (2), the clk side's
                                                        synchronizer (under 1 cfg_clk
                                                        cycle)
rst_n with cfg_rst_n   8 clk cycles, and 3 cfg_clk      the clk side of the register
(power-up)             cycles after ``cfg_rst_n``       handshake, through cfg_rst_n's
                       falls                            synchronizers (2 cfg_clk edges,
                                                        then up to 3 clk edges)
=====================  ===============================  ==================================

Tile ports
----------

``pfe_tile`` is hardened once and placed eight times.

=====================  ====  =====  ======================================
port                   dir   width  meaning
=====================  ====  =====  ======================================
clk                    in    1      main clock
rst_n                  in    1      synchronous reset from the top, timed as
                                    data
ch_in_valid            in    1      chain record in
ch_in_kind             in    2      0 PARAM, 1 LOAD, 2 CAND, 3 FLUSH
ch_in_index            in    11     bead index, or tile number for PARAM
ch_in_bead             in    122    bead record, or parameters for PARAM
ch_out_*               out          the same record, two cycles later
rt_valid               out   1      return record offered
rt_ready               in    1      return record taken
rt_kind                out   1      0 PARTIAL, 1 UNLOAD
rt_index               out   11     candidate index or home index
rt_force               out   63     force word
rt_pairs               out   5      pairs computed for this candidate
scan_en                in    1      scan shift enable
scan_in                in    8      scan chain inputs
scan_out               out   8      scan chain outputs
=====================  ====  =====  ======================================

The chain never stalls: every record at ``ch_in`` is taken into the tile's
input register and appears at ``ch_out`` from its output register two cycles
later, PARAM with its index plus one and every other record unchanged. Between
tiles the hop from one tile's output register to the next tile's input
register takes one cycle.

A PARAM record carries, in its bead field, A_IJ0 to A_IJ9 in bits 79:0 (A_IJk
in bits 8k+7:8k), GAMMA in 87:80, SIGMA in 95:88 and STEP in 119:96. The
feeder sends it with index 0; a tile takes the index it receives as its tile
number t, stores the parameters, and clears the valid bit of every entry.

A LOAD record of index i is kept by the tile whose number equals i[6:4], in
entry i[3:0]: the entry's record and index are written, its valid bit is set
and its accumulator cleared.

A CAND record takes a free candidate slot. The feeder guarantees one with its
slot credits (16 per tile); a CAND that finds no free slot is a protocol error,
which an assertion reports. The tile returns exactly one PARTIAL record for
every CAND, in candidate order, with the sum of the negated forces of its
pairs (zero included) and their count.

After a FLUSH record, the tile returns the PARTIALs still due and then one
UNLOAD record for every valid entry, in entry order, with the entry's home
index and accumulated force.

``rt_*`` is a valid/ready port. While ``rt_ready`` is 0 the tile keeps its
finished slots, and the chain still moves.

The tile's ``rst_n`` is a synchronous reset, timed as data. The tile registers
it once, so its logic enters and leaves reset one edge after the pin, and it
must be low for at least 2 clk cycles: the tile's own reset register (1) and
one edge that clears every flop, those behind a clock gate included (1). In
``pfe_top`` it comes from the top's reset distribution and is low for at least
as long as ``rst_n`` at the top's pin. While the tile is in reset,
``ch_out_valid`` and ``rt_valid`` are 0, and records at ``ch_in`` are
dropped.

Tile state
~~~~~~~~~~

The tile has no register port. Its only settable state is what a PARAM record
writes, and the entries' valid bits, which PARAM clears and LOAD sets. None of
it can be read at the tile's ports. It shows only in the records that the tile
returns.

============  =======  ============================  ===========
state         bits     written from                  reset value
============  =======  ============================  ===========
tile number   3        PARAM, ``ch_in_index[2:0]``   none
A_IJ0-A_IJ9   10 x 8   PARAM, bead bits 79:0         none
GAMMA         8        PARAM, bead bits 87:80        none
SIGMA         8        PARAM, bead bits 95:88        none
STEP          24       PARAM, bead bits 119:96       none
entry valid   16 x 1   cleared by PARAM, set by      0
                       LOAD of the entry
accumulator   16 x 63  cleared by LOAD               0
============  =======  ============================  ===========

The tile number is taken from index bits 2:0 alone (the record leaves with
the whole index plus one), and bead bits 121:120 of a PARAM record are not
used. The PARAM registers have no reset value. While ``rst_n`` is low they load
whatever the chain's input register holds, so after a reset they are
undefined until the first PARAM. Every batch begins with a PARAM, which writes
them before any LOAD or CAND of the batch reads them. The outcome of a LOAD or
CAND that reaches a tile after a reset and before its first PARAM is not
specified. The feeder never sends one.

PARAM comes only at the start of a batch. A PARAM, LOAD or CAND that arrives
after a FLUSH and before the tile's last UNLOAD of that batch, and a LOAD
while any candidate slot is in use, are protocol errors, which the tile's
assertions report. Their outcome is not specified.
