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

Every port except the clocks and resets is registered at the block edge.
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
integration engine must add the remote forces to its own.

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
1 entries are freed when the force moves on ``ie_out``.

``nl_up`` is 1 while our link logic is out of reset. While ``nl_up`` or
``nl_peer_up`` is 0, the transmitter holds its credit counts at zero and sends
nothing, and the receiver empties both buffers and returns no credits. In the
first cycle in which both are 1, the receiver starts to return 8 credits per
class, one per cycle and class. A peer therefore never holds more than 8
credits of a class.

Flits in flight across a reset of one side are lost. When ``nl_peer_up`` falls
while our transmitter has sent flits whose credits have not come back, ERROR.
LINK_LOST is set. A halo record that arrives while 1,024 halo records are
stored is dropped, its credit is returned, and ERROR.HALO_OVERFLOW is set.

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
acknowledge. An access takes about 4 cfg_clk cycles from request to
acknowledge.

Register map
------------

Addresses are word addresses on ``cfg_addr``. Unused bits read 0. A read of an
unmapped address returns 0; a write to it, or to a read-only register, is
ignored.

=======  ============  ====  ===============================================
address  register      type  content
=======  ============  ====  ===============================================
0x00     CTRL          W     bit 0 START: start a step; reads 0
0x01     STATUS        R     bit 0 busy, bit 1 done, bits 3:2 phase
                             (0 IDLE, 1 CLEAR, 2 BATCH, 3 OUTPUT),
                             bit 4 nl_up, bit 5 nl_peer_up
0x02     ERROR         W1C   bit 0 START_BUSY, bit 1 PARAM_BUSY,
                             bit 2 LINK_LOST, bit 3 HALO_OVERFLOW,
                             bit 4 BAD_FLIT; writing 1 clears a bit
0x03     STEP          RW    bits 23:0 step number for the random term
0x04     HOME_COUNT    R     bits 10:0 home records stored
0x05     HALO_COUNT    R     bits 10:0 halo records stored
0x06     GAMMA         RW    bits 7:0 dissipative coefficient
0x07     SIGMA         RW    bits 7:0 random coefficient
0x08     A_IJ0         RW    bits 7:0 conservative coefficient, types 0-0
0x09     A_IJ1         RW    types 0-1
0x0A     A_IJ2         RW    types 0-2
0x0B     A_IJ3         RW    types 0-3
0x0C     A_IJ4         RW    types 1-1
0x0D     A_IJ5         RW    types 1-2
0x0E     A_IJ6         RW    types 1-3
0x0F     A_IJ7         RW    types 2-2
0x10     A_IJ8         RW    types 2-3
0x11     A_IJ9         RW    types 3-3
0x12     CYCLES        R     cycles from START to the end of OUTPUT
0x13     PAIRS         R     pairs computed in the step
0x14     STALL_CYCLES  R     BATCH cycles in which a candidate was due but a
                             tile had no free slot
0x15     CAND_CYCLES   R     cycles from each batch's first CAND issued to its
                             last PARTIAL merged, summed over the batches
=======  ============  ====  ===============================================

The counters are cleared when a step starts and hold their values after it.
HOME_COUNT and HALO_COUNT count the records stored since the last step ended.

Step sequence
-------------

1. IDLE. Home records arrive on ``ie_in`` and halo records on ``nl_rx``, in
   any order and in any mix.
2. A write of CTRL.START in IDLE starts the step with the counts as they are
   in the cycle of the write. ``ie_in_ready`` is 0 from the next cycle, and
   halo records wait in the class 0 buffer. The controller enters CLEAR and
   zeroes the force store (256 cycles).
3. BATCH. The step runs ceil(HOME_COUNT / 128) batches; with no home beads it
   runs none. Batch b loads home beads 128b to 128b + 127 (those below
   HOME_COUNT) and then streams, as candidates, the home beads from 128b + 1
   to HOME_COUNT - 1 and every halo bead, one every 4 cycles at most. Home
   beads up to 128b are not streamed in batch b, because the pair-once rule
   gives them no pair there.
4. OUTPUT. The home forces go to ``ie_out`` in index order, and then the
   partial forces of the halo beads go to ``nl_tx`` in slot order. OUTPUT ends
   when the last of them has moved.
5. In the cycle in which OUTPUT ends, HOME_COUNT and HALO_COUNT return to 0,
   STATUS.done is set, and the controller enters IDLE. Records that arrive
   from the next cycle on belong to the next step, including halo records that
   were already waiting in the class 0 buffer.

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
tiles follow one edge later. The registered ports show it one cycle
later. The cfg_clk side enters and leaves reset at the second cfg_clk edge
after ``cfg_rst_n`` is sampled, and ``cfg_ack`` shows it at the third. Both
clocks must run during a reset.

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
requester must lower ``cfg_req`` during ``cfg_rst_n``. The clk-domain logic
and the step carry on.

=========  =============================  ===================================
reset      minimum low time               what it must clear
=========  =============================  ===================================
rst_n      8 clk cycles                   synchronizer (2), reset distribution
                                          to the tiles (2), every flop behind
                                          a clock gate (1)
cfg_rst_n  4 cfg_clk cycles               synchronizer (2), the clk side's
                                          synchronizer (under 1 cfg_clk cycle)
=========  =============================  ===================================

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
slot credits (8 per tile); a CAND that finds no free slot is a protocol error,
which an assertion reports. The tile returns exactly one PARTIAL record for
every CAND, in candidate order, with the sum of the negated forces of its
pairs (zero included) and their count.

After a FLUSH record, the tile returns the PARTIALs still due and then one
UNLOAD record for every valid entry, in entry order, with the entry's home
index and accumulated force.

``rt_*`` is a valid/ready port. While ``rt_ready`` is 0 the tile keeps its
finished slots, and the chain still moves.
