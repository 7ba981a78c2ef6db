Slot cycle model
================

This run sizes the candidate slots of the tile (design review R9). The slot
cycle model follows the feeder's slot credits and one batch through the eight
tiles cycle by cycle, with the latencies of the plan: a CAND at most every 4
cycles while every tile's credit count is above zero, one cycle per chain hop,
4 match cycles, up to 2 pairs per cycle from the oldest slot with work, the
pipeline depth plus one accumulate cycle, PARTIALs in candidate order through
the registered return port into return FIFOs of depth 8 (one register cycle
further from the far tiles, taken here as 0, 3, 4 and 7), the credit one cycle after the FIFO takes the
PARTIAL, and a merge that pops one candidate group per cycle and holds a pop
while the group's force store bank is busy.

The workload is the testbench's: every bead is within the coarse cutoff of
every other, so a halo candidate makes 16 pairs in every tile, and a home
candidate makes the pairs that the pair-once rule leaves. The batch has 128
home beads and 512 or 1,024 halo candidates, and the feeder streams home
candidates from index 1 (in batch b, from 128b + 1) and then every halo bead,
as the interface specifies.

Command::

    python3 model/slot_cycle_model.py

Results
-------

Each cell gives pairs per cycle over the cycles from the first CAND issued to
the last PARTIAL written into the force store, then over the whole batch from
PARAM to the last UNLOAD written. The bound is the best a batch can do with
its busiest tile issuing 2 pairs in every cycle, or the feeder issuing a CAND
every 4 cycles where that is slower.

128 home beads, 512 halo candidates (73,664 pairs, bound 14.58):

=========  =============  =============  =============  =============
NUM_SLOTS  depth 16       depth 18       depth 20       depth 22
=========  =============  =============  =============  =============
6          14.44 / 13.75  13.96 / 13.31  13.49 / 12.89  13.05 / 12.48
8          14.46 / 13.76  14.45 / 13.75  14.44 / 13.75  14.44 / 13.74
10         14.46 / 13.76  14.45 / 13.75  14.44 / 13.75  14.44 / 13.74
12         14.46 / 13.76  14.45 / 13.75  14.44 / 13.75  14.44 / 13.74
16         14.46 / 13.76  14.45 / 13.75  14.44 / 13.75  14.44 / 13.74
=========  =============  =============  =============  =============

128 home beads, 1,024 halo candidates (139,200 pairs, bound 15.22):

=========  =============  =============  =============  =============
NUM_SLOTS  depth 16       depth 18       depth 20       depth 22
=========  =============  =============  =============  =============
6          15.14 / 14.72  14.59 / 14.20  14.07 / 13.71  13.58 / 13.24
8          15.14 / 14.73  15.14 / 14.73  15.14 / 14.72  15.13 / 14.72
10         15.14 / 14.73  15.14 / 14.73  15.14 / 14.72  15.13 / 14.72
12         15.14 / 14.73  15.14 / 14.73  15.14 / 14.72  15.13 / 14.72
16         15.14 / 14.73  15.14 / 14.73  15.14 / 14.72  15.13 / 14.72
=========  =============  =============  =============  =============

At depth 20 the smallest slot count that reaches 15.0 pairs per cycle is
NUM_SLOTS = 7, with 1,024 halo candidates (15.13). With 512 halo candidates no
slot count reaches it.

Reading
-------

A slot is held for about 52 cycles in tile 7 at depth 20: 15 cycles of chain,
5 of match, 7 more until its last pair issues, 21 for that pair's pipeline and
accumulate, and 4 through the return port, the far FIFO register and the
credit wire. A tile finishes a full candidate in 8 cycles, so it needs 7 slots
to stay busy. With 8 slots the rate stays at 15.10 or more up to depth 32
(``--halo 1024 --slots 7 8 --depths 24 25 26 32 33 34``: 7 slots fall below
15.0 from depth 25, 8 slots from depth 33). The planned 8 slots therefore meet
the goal with margin for the planned depth of 15 to 20, and more slots change
nothing.

Once the slots suffice, the pair-once rule limits the rate. Tile 0 holds the
lowest 16 home indices, so it computes 1,912 of the batch's 8,128 home pairs,
and tile 7 only 120. While tile 0 works through them, the other tiles wait
for credits. With 512 halo candidates this caps the batch at 14.58 pairs per
cycle whatever the slot count, and 15.0 can only be shown with 1,024 halo
candidates.

The testbench's workload case (384 home beads, 512 halo candidates, three
batches) gives 14.70 at 8 slots and depth 20, against a bound of 14.82, so it
cannot show the goal either. With 1,024 halo candidates and the same 384 home
beads the model gives 15.22 (``--home 384 --halo 512 1024 --depths 20``). The
feeder streams home candidates only from 128b + 1 in batch b. When it sent
every home bead in every batch, as the first plan had it, the 384/512 case
gave 13.56 (``--all-home``), because the 257 home candidates of the third
batch that make no pair took 4 cycles each.

The tile's scheduler, as written, spends one cycle on a slot without pairs.
Modelled with ``--empty-slot-cycles 1``, this changes no figure above, because
such slots only occur in tiles that are waiting anyway.

Not modelled
------------

The merge's UNLOAD order (round robin over the tiles, skipping a tile whose
head's bank is busy) and the force store's two-cycle read-modify-write are
assumptions of this model, and they only affect the figures that include the
batch overhead. Reset, back-pressure on ``ie_out`` and link traffic are not
modelled. The figures come from this model, not from the RTL; the testbench's
workload run gives the measured ones.
