Elvan-PFE plan
==============

Elvan-PFE is the pair-force engine of one node of a dissipative particle
dynamics (DPD) simulation chip. It holds up to 1,024 home beads and 1,024 halo
beads, computes the DPD force of every pair closer than the cutoff, and returns
one force per home bead to the integration engine and one partial force per
halo bead to the neighbor link. It is built on ASAP7 at 1.35 GHz as one
hardened tile (``pfe_tile``), placed eight times, and a top (``pfe_top``) that
holds the bead store, the force store, the feeder, the merge and the node's
ports.

This plan is the specification of the inside of the block: its units,
pipelines, arithmetic, floorplan, clocks, resets, scan and power. What is seen
at the ports and registers, including the step sequence and the resets'
outcome, is specified once in *Elvan-PFE interface* and is referred to here by
section. The bit-exact pair force is the reference model's (model/pfe_force.py)
and is explained here under Force arithmetic.

Rate
----

Each tile has two force pipelines (``NUM_PIPES = 2``), and each pipeline takes
one pair per cycle. The eight tiles therefore compute at most 16 pair forces
per cycle, or 21.6 x 10^9 pairs per second at 1.35 GHz. The testbench's
workload run streams candidates that match every home bead, which keeps the
pipelines as busy as the step allows, and prints ``FIGURE pairs_per_cycle``:
the pairs computed (PAIRS) over the cycles from each batch's first CAND issued
to its last PARTIAL merged (CAND_CYCLES). The goal is at least 15.0 pairs per
cycle.

The pair-once rule keeps a batch below the peak. Tile 0 holds the batch's
lowest 16 home indices and computes 1,912 of its 8,128 home pairs, tile 7 only
120, and while tile 0 works through them the other tiles wait for its credits.
Halo candidates make 16 pairs in every tile and dilute this imbalance. The
slot cycle model (*Slot cycle model*, ``python3
model/slot_cycle_model.py --home 128 384 --halo 512 1024 --depths 20``) gives
the figures below at 8 slots. They are estimates of the model, not of the
RTL.

=============================  ======  ======  ========
batches                        bound   model   measured
=============================  ======  ======  ========
128 home, 1,024 halo           15.22   15.14   15.12
128 home, 512 halo             14.58   14.44   not run
384 home, 512 halo, 3 batches  14.82   14.70   14.70
384 home, 1,024 halo           15.30   15.22   15.222
=============================  ======  ======  ========

The testbench's workload run uses 384 home and 1,024 halo beads, all within
one cutoff of each other, in three batches. It measured 15.222 pairs per cycle
(PAIRS 466,752 over CAND_CYCLES 30,663) in sign-off's bench check
(``signoff run signoff/pfe_top.toml --only lock,design,bench``, commit
14779a7). The 15.12 comes from the top's development check
(``+test=rate`` of tests/top/pfe_top_smoke_tb.sv), and the 14.70 from the
earlier workload case of 384 home and 512 halo beads, which cannot reach the
goal because too few halo candidates dilute the pair-once imbalance.

Batch b streams only the home candidates above its first index 128b, because
the lower ones make no pair in it. When every home bead was streamed in every
batch, the 384 and 512 case gave 13.56, since each candidate without pairs
still took 4 cycles.

In a normal step the coarse match passes far fewer than 16 entries per
candidate, and the rate is set by the chain: one candidate every 4 cycles,
which the candidate slots allow ("Candidate slots and slot credits"). Batch b
streams (home count - 128b - 1) home and every halo candidate, and takes 4
cycles a candidate plus 200 to 300 cycles for the load, the drain and the
unload. A full step of 1,024 home and 1,024 halo beads streams 4,600 home and
8,192 halo candidates in its 8 batches, about 53,000 cycles, and with CLEAR
and OUTPUT the step takes about 55,000 cycles, or 41 us. The bench's
full-stores run, whose 1,024 halo beads all pair with the same 16 home beads,
keeps that tile's pipelines busy and takes 61,129 cycles (STALL_CYCLES 4,031,
``make bench-full`` on the RTL of 54b4385).

Data flow
---------

A step has four phases (*Elvan-PFE interface*, "Step sequence"). In IDLE the
bead store (eight banks of 256 x 128 bits, bank = index[2:0]) takes home
records from ``ie_in`` into indices 0 to 1,023 and halo records from ``nl_rx``
into indices 1,024 to 2,047. CLEAR zeroes the force store (eight banks of 256 x
64 bits) in 256 cycles, all banks in parallel. Each batch of BATCH then works
through up to 128 home beads, 16 in each tile, against the stored beads that
can pair with them. OUTPUT reads the force store and sends the home forces to
``ie_out`` and the halo partial forces to ``nl_tx``.

In a batch, the feeder reads the bead store and drives the chain, a 136-bit
record (valid, kind, 11-bit index, 122-bit bead record) that passes through
all eight tiles, two register stages per tile, and never stalls. Batch b is
one PARAM record, one LOAD record for each home bead from 128b to 128b + 127
that is stored, one CAND record for each home bead from 128b + 1 to the last
one and for every halo bead, in index order, and one FLUSH record. Home beads
up to 128b are not streamed in batch b, because the pair-once rule gives them
no pair there (*Elvan-PFE interface*, "Step sequence").

* PARAM carries the parameters of the step (A_IJ, GAMMA, SIGMA, STEP). Its
  index field starts at 0 at the feeder, and each tile takes the value it
  receives as its tile number and forwards it plus one. The eight copies are
  one netlist, and this is how each learns which LOADs are its own.
* LOAD of index i is kept by tile i[6:4] in register file entry i[3:0].
* CAND takes a candidate slot in every tile. Four match units compare the
  candidate with the 16 home entries, the pair scheduler issues the matched
  pairs to the force pipelines, and each result is added into the home entry's
  accumulator (+F) and into the slot's partial force (-F). When the slot has
  no pair left, the tile returns a PARTIAL record on ``rt_*``.
* FLUSH tells each tile that no more candidates come. The tile returns its
  last PARTIALs and then one UNLOAD record per valid entry, in entry order.

The merge (``pfe_merge``) has one return FIFO of 8 entries per tile. The far
tile's return data goes flop to flop into a FIFO entry, and ``rt_ready`` is a
flop. When every FIFO head is a PARTIAL of the same candidate (their indices
must agree, which an assertion checks), all eight pop together, their forces
are reduced to carry-save form, and the next stage adds them and sends the sum
to the force store. UNLOAD heads pop one at a time, lowest tile first. The
force store (``pfe_force_store``) reads the bank of each request, captures the
read data in the next cycle, adds the request's force to it, and writes the
sum back in the cycle after that. A single-cycle read, add and write would
leave no margin once the macro's typical-only view is derated by 10%. A pop
waits while either of the two stages behind it holds a record for the same
bank, since its read would otherwise come before that record's write or in
its write cycle, and this also covers a repeated index. Because every sum
wraps at 21 bits, the order of the additions never changes the result.

The feeder starts the next batch, or OUTPUT, only when the merge has written
as many UNLOAD records as the batch has home beads and its read-modify-write
pipeline is empty. Before that, the next batch's LOADs would clear
accumulators that still take pairs.

Top units
~~~~~~~~~

The top's units, in the order of the data flow:

=======================  ============================  ============================================
unit                     module                        function
=======================  ============================  ============================================
reset synchronizers      pfe_reset_sync                both resets, the clk reset's distribution to
                                                       the tiles and the top
register port            pfe_cfg_port, pfe_cfg_bridge  four-phase handshake, cfg_clk side and clk
                                                       side
registers                pfe_registers                 register map, refusals while busy, counters
controller               pfe_controller                IDLE, CLEAR, BATCH and OUTPUT, record counts
integration engine port  pfe_ie_port                   home records in, home and remote forces out,
                                                       alternating when both wait
link receiver            pfe_link_rx, pfe_flit_buffer  edge registers, two 8-flit class buffers,
                                                       credits, nl_up
link transmitter         pfe_link_tx                   class 1 credits, force flit register
bead store               pfe_bead_store                8 banks of 256 x 128, IDLE intake through a
                                                       write register
feeder                   pfe_feeder                    batch and candidate sequencer, slot credits,
                                                       chain head
merge                    pfe_merge, pfe_return_fifo    8 return FIFOs, eight-way sum, bank
                                                       interlock
force store              pfe_force_store               8 banks of 256 x 64, read, capture and
                                                       write back in three cycles
output sequencer         pfe_output                    home forces to ie_out, then halo forces to
                                                       nl_tx, two-entry queue
=======================  ============================  ============================================

Pair-once rule
~~~~~~~~~~~~~~

A pair of home beads is computed once, in the batch of the lower index
(*Elvan-PFE interface*, "Step sequence"). Inside the tile this is a condition
of the match unit: a home candidate of index c matches entry e only if the
entry is valid, c is greater than the entry's home index, and every axis
difference is below 4,096 in magnitude. Self pairs and pairs with a lower
index are never issued. Halo candidates (index 1,024 and above) pass the index
condition always. Both beads of a computed pair take the force, one as +F in
its accumulator and one as -F in its partial, so each pair is counted once in
each bead's total.

Tile
----

The tile's units follow the chain. The chain stage takes the record at
``ch_in`` into its input register, decodes it, and passes it to its output
register at ``ch_out`` in the next cycle, so a record takes two cycles from pin
to pin (*Elvan-PFE interface*, "Tile ports"). Both chain registers sit at the
tile's side edges, and a record crosses from one tile's output register to the
next tile's input register in one cycle. The chain stage also holds the PARAM
registers and the tile number.

===============  ==================  ====================================================
unit             module              function
===============  ==================  ====================================================
chain stage      pfe_chain_stage     ch_in and ch_out registers, record decode, PARAM
                                     registers, tile number
candidate slots  pfe_slots           16 slots in a circular queue in candidate order:
                                     record and index, match mask, pairs in flight, pair
                                     count, partial force
match stage      pfe_match_stage     4 match units, one home entry each per cycle, coarse
                                     test and pair-once rule
pair scheduler   pfe_pair_scheduler  up to two mask bits per cycle, lowest entries first,
                                     from the oldest slot with work
force pipelines  pfe_force_pipe      2 (NUM_PIPES), one pair per cycle each, 15 stages
result stage     pfe_result_stage    pipeline outputs registered again, one-hot entry
                                     selects, the sum of one cycle's forces
register file    pfe_regfile         16 entries: valid bit, home record, home index,
                                     accumulator (3 x 21 bits)
return port      pfe_return_port     PARTIAL and UNLOAD records to the merge on rt_*
===============  ==================  ====================================================

A CAND takes the slot at the queue's tail. Over the next 4 cycles the match
stage reads the 16 entries through the register file's match ports (in phase
p, unit u reads entry 4p + u) and writes the slot's mask and pair count at the
end of phase 3. The feeder spaces CANDs at least 4 cycles apart, so one
candidate is matched at a time. The pair scheduler waits at the oldest slot
until its mask is complete, then takes up to two set bits per cycle, lowest
entries first, and moves on in the cycle that takes the slot's last bits. Both
pairs of one cycle therefore belong to one slot, and a slot with an odd pair
count leaves one pipeline idle for a cycle. The issue is registered, and these
registers address the operand ports and the slot's record for the pipelines.

The result stage (``pfe_result_stage``) registers the pipelines' outputs once
more, with the entry numbers decoded to one-hot selects and the forces of one
cycle already added, so that each accumulate loop starts from flops and holds
one two-input add. The results of one cycle always belong to one slot,
because both pipelines have the same depth and take the pairs of a cycle from
one slot, and the result stage asserts it. The slot subtracts the sum from its
partial force, and the register file adds each result into its entry's
accumulator. When both results hit one entry, the sum goes in through
accumulate port 0 and port 1 carries nothing (see Register file).

A slot is finished when its mask is written and empty and no pair of it is in
flight. The return port takes the PARTIAL of the slot at the return pointer
whenever its output register is free, so PARTIALs leave in candidate order,
exactly one for every CAND (zero force and zero pairs included). The slot is
freed at the queue's head when its PARTIAL moves on ``rt_*``. While
``rt_ready`` is low the tile keeps its finished slots, and the chain still
moves. After FLUSH, once every earlier PARTIAL has been taken, the return port
scans the 16 entries in order, one per cycle, and returns an UNLOAD for each
valid one.

The tile checks its protocol by assertions. ``pfe_slots`` reports a CAND with
no free slot and a slot freed from an empty queue, ``pfe_match_stage`` a CAND
closer than 4 cycles to the previous one, ``pfe_result_stage`` the results of
one cycle from two slots, and ``pfe_tile`` an unload read while results are
accumulated, a LOAD while any slot is in use (design review R1), and a PARAM,
LOAD or CAND before the unload has finished.

Force pipeline
~~~~~~~~~~~~~~

The force pipeline (``pfe_force_pipe``) computes one pair force per cycle
with a fixed latency of 15 cycles (``PIPE_DEPTH``) and no stall. Its first
stage registers its inputs with no logic in front, so the tile's operand and
slot multiplexers have a full cycle. Every multiply takes two stages. In the
first (``pfe_mul_csa``, ``pfe_square_csa``) the multiplier is recoded in
radix-4 Booth digits, and the partial-product rows are reduced by 3:2
compressors (``pfe_csa_tree``) to a carry-save pair, which is registered. The
next stage adds the pair together with the rounding. A value rounded in one
stage is passed on as its truncated quotient and a round-up bit, and that bit
joins the next add or the next multiply's rows. Values that pass through a
stage unchanged are held inverted in every other stage, because the kit's
flops have only an inverted output, so each register loads straight from the
previous one. The hash (``pfe_pair_hash``) is one half round per stage beside
the distance arithmetic, in stages 2 to 8.

=====  ================================================================
stage  operation
=====  ================================================================
1      operands: positions, velocities, types, IDs, entry and slot
2      dx, dy, dz (modulo 2^16, 13 bits kept), dv, axis test, hash
       set-up and first add
3      carry-save d^2 and d x dv
4      r2, fine cutoff, dot product as quotient and tie bit
5      table read (BASE, DLT), carry-save DLT x fraction, dots
6      w/r = BASE - rne(DLT x fraction, 11)
7      carry-save (w/r)^2
8      wr2 as quotient and round-up bit, theta ready
9      carry-save gamma x wr2 and sigma x theta
10     gw and sw as quotient and round-up bit, a_ij by type pair
11     carry-save gw x dots, sw x w/r and a_ij x w/r
12     diss, rand and cons rounded
13     coef = cons - diss + rand, set to zero beyond the cutoff
14     carry-save coef x d + 128, modulo 2^29
15     force rounded and wrapped to 21 bits, output register
=====  ================================================================

A pair that fails the fine cutoff (r squared of 2^24 or more) goes through
the pipeline and leaves with a zero force. It still counts as a pair of its
slot and in PAIRS, so that the slot's completion is decided by the pairs
issued and not by their values. Every stage register is clocked only when a
pair enters it (one clock gate per stage), and the valid bits are not gated.

Force arithmetic
----------------

All arithmetic is in integers, and the reference model (model/pfe_force.py)
gives every step. Each product is followed by a rounding shift, and every
rounding is to nearest, ties to even. The model writes it as::

   rne(v, s) = (v + 2^(s-1) - 1 + v[s]) >>> s

Here ``v[s]`` is bit s of v, the least significant bit of the truncated
result, and ``>>>`` is an arithmetic shift (a floor for negative values). The
added constant is one less than half an LSB, and the result's own LSB adds the
last unit of a tie when that LSB is odd. The pipeline uses two equivalent
forms. Where the rounded value is final, it adds half an LSB, shifts, and
clears the result's LSB when the dropped bits of the biased sum are all zero
(an exact tie). Where the value feeds a later add, it keeps the truncated
quotient and a round-up bit, v[s-1] and (v[s] or any of v[s-2:0]), which the
next adder takes as its carry in.

A position is 16 bits in 1/4096 of the cutoff. Differences are taken modulo
65,536 and read as signed (*Elvan-PFE interface*, "Bead record"). Every pair
that reaches a pipeline has passed the coarse match, so each difference lies
in -4,095 to 4,095 and needs 13 bits. The pipeline's widths are set by the
ranges of pairs inside the fine cutoff. Beyond it the coefficient is set to
zero in stage 13, so an intermediate that wraps there does no harm. The table
gives each bound over every pair inside the cutoff, with all 8-bit
coefficients at 255 and theta at -2,048, and the width that the RTL keeps.
Bounds of the table's own products follow from its range (BASE at most
19,074, DLT at most 6,786). The others were printed by
``python3 model/wr_table_figures.py``. "Modulo" marks a sum that is kept only
to the bits that its bound needs.

===================  ==============================  =======================  ============
value                formula                         bound inside the cutoff  RTL bits
===================  ==============================  =======================  ============
d, each axis         home - cand, modulo 2^16        ±4,095                   s13
dv, each axis        home - cand                     ±65,535                  s17
r2                   dx^2 + dy^2 + dz^2              under 3 x 2^24 (coarse)  u26
segment, fraction    r2[23:19], r2[18:8]             31, 2,047                u5, u11
DLT x fraction                                       13,890,942               u24
wr, Q4.12            BASE - rne(DLT x fraction, 11)  19,074                   u15
wr x wr                                              363,817,476              u29
wr2, Q4.12           rne(wr x wr, 12)                88,823                   u17
dot                  d . dv                          ±464,936,740             s30 (modulo)
dots                 rne(dot, 16)                    ±7,094                   s14
cons, Q4             rne(a_ij x wr, 8)               18,999                   u15
gw                   rne(gamma x wr2, 8)             88,476                   u17
gw x dots                                            ±111,002,240             s28 (modulo)
diss, Q4             rne(gw x dots, 8)               ±433,602                 s20
sw                   rne(sigma x theta, 4)           ±32,640                  s16
sw x wr                                              ±622,575,360             s31
rand, Q4             rne(sw x wr, 12)                ±151,996                 s19
coef, Q4             cons - diss + rand              ±604,571                 s21
coef x d, each axis                                  ±452,072,819             s29 (modulo)
force, each axis     rne(coef x d, 8)                wraps                    s21
===================  ==============================  =======================  ============

The dot product inside the cutoff is bounded by 65,535 times the sum of the
absolute axis differences, at most 65,535 x sqrt(3) x 4,096, which is under
2^29. The dissipative product is largest just above r2 = 2^19, where segment 1
starts at the held value of segment 0 and the distance has grown. The last
product needs only its low 29 bits: the force is rne(p, 8) wrapped to 21 bits,
and that depends only on p modulo 2^29.

The force wraps at 21 bits, as every force sum does (*Elvan-PFE interface*,
"Force word"). One pair alone can exceed that range. With every coefficient
at 255, theta at -2,048 and full-scale opposite velocities, the largest
component is 1,349,386 at d = (744, 232, 232), r = 0.199 of the cutoff,
against a range of ±1,048,575 (printed by the same command). The integration
engine's choice of coefficients and velocity scale must keep real forces well
inside the range, and the hardware does not saturate.

w/r table
~~~~~~~~~

The conservative and random terms scale with w(r)/r = (1 - r)/r, with r in
units of the cutoff. The table has 32 segments on u = r^2 (r2 / 2^24), so the
segment is r2[23:19] and the interpolation fraction is the next 11 bits,
r2[18:8]. Bits 7:0 of r2 are not used. Each segment s holds BASE, the value at
its start, and DLT, the fall to the next segment's start, both in Q4.12:

::

   w/r = BASE[s] - rne(DLT[s] x fraction, 11)

Segment 0 would start at r = 0, where w/r has no bound. It is held at the
value of u = 1/32 (r = 0.177), with DLT 0. Below that radius the conservative
force is a_ij x 4.657 x r instead of a_ij x (1 - r). This is a soft core for
beads that overlap, and the reference model does the same. The last segment
ends at 0 for u = 1.

The figures below were printed by ``python3 model/wr_table_figures.py``. The
error is the largest difference between the table's output and the exact
(1 - r)/r x 4096 over every r2 of the segment, in Q4.12 LSBs, and the relative
error is that difference over the exact value at the same r.

::

   BASE range: 66 to 19074 (15 bits unsigned, Q4.12)
   DLT range (segments 1 to 31): 66 to 6786 (13 bits unsigned)
   Segment 0 holds w/r = 4.6567 (u = 1/32, r = 0.1768 rc)
   Largest error: 879.7 LSB in segment 1

=======  ================  ======  =====  =========  =======  ========
segment  u = r^2 / rc^2    BASE    DLT    max error  at r     relative
                                          (LSB)      (rc)
=======  ================  ======  =====  =========  =======  ========
0        [0.0000, 0.0312)  19074   0      held       -        -
1        [0.0312, 0.0625)  19074   6786   879.7      0.2115   5.76%
2        [0.0625, 0.0938)  12288   3007   229.8      0.2770   2.15%
3        [0.0938, 0.1250)  9281    1792   97.6       0.3292   1.17%
4        [0.1250, 0.1562)  7489    1223   52.0       0.3737   0.76%
5        [0.1562, 0.1875)  6266    903    31.5       0.4135   0.54%
6        [0.1875, 0.2188)  5363    701    21.1       0.4501   0.42%
7        [0.2188, 0.2500)  4662    566    15.1       0.4835   0.35%
8        [0.2500, 0.2812)  4096    469    10.8       0.5154   0.28%
9        [0.2812, 0.3125)  3627    396    8.2        0.5447   0.24%
10       [0.3125, 0.3438)  3231    341    6.6        0.5728   0.22%
11       [0.3438, 0.3750)  2890    297    5.5        0.5995   0.20%
12       [0.3750, 0.4062)  2593    263    4.5        0.6245   0.18%
13       [0.4062, 0.4375)  2330    233    3.9        0.6495   0.18%
14       [0.4375, 0.4688)  2097    210    3.7        0.6731   0.19%
15       [0.4688, 0.5000)  1887    190    3.3        0.6957   0.18%
16       [0.5000, 0.5312)  1697    173    2.9        0.7181   0.18%
17       [0.5312, 0.5625)  1524    159    2.3        0.7383   0.16%
18       [0.5625, 0.5938)  1365    145    2.1        0.7616   0.16%
19       [0.5938, 0.6250)  1220    135    2.0        0.7799   0.17%
20       [0.6250, 0.6562)  1085    125    1.6        0.8004   0.15%
21       [0.6562, 0.6875)  960     116    1.5        0.8206   0.17%
22       [0.6875, 0.7188)  844     109    1.3        0.8377   0.16%
23       [0.7188, 0.7500)  735     101    1.4        0.8589   0.21%
24       [0.7500, 0.7812)  634     96     1.4        0.8736   0.24%
25       [0.7812, 0.8125)  538     90     1.1        0.8922   0.22%
26       [0.8125, 0.8438)  448     85     1.0        0.9100   0.25%
27       [0.8438, 0.8750)  363     80     1.1        0.9276   0.35%
28       [0.8750, 0.9062)  283     76     1.3        0.9449   0.55%
29       [0.9062, 0.9375)  207     73     1.1        0.9566   0.57%
30       [0.9375, 0.9688)  134     68     1.1        0.9804   1.35%
31       [0.9688, 1.0000)  66      66     1.2        0.9894   2.70%
=======  ================  ======  =====  =========  =======  ========

The error is largest in the first segments, where the curve bends most, and
falls to about one LSB beyond r = 0.7. The relative error rises again near the
cutoff only because the exact value goes to zero there. Equal segments in u
put most of the table where pairs are most frequent (the shell volume grows
with r^2), and the large errors below r = 0.3 apply to pairs that are rare in
a DPD fluid.

Random term
~~~~~~~~~~~

The random term needs a number that both beads of a pair see alike, without
state. It is a 32-bit hash of the 24-bit step number and the two 24-bit IDs,
taken as their minimum and maximum so that the hash is symmetric in the pair.
Four rounds of add, xor and rotate mix the three words (the model's
``pair_hash``), and each half round is one 32-bit add, one pipeline stage.
The first stage forms the first add in both orders beside the comparison of
the IDs and keeps the one for the lower ID, so that the comparison is not in
series with the add. The second half of the fourth round does not change the
word that gives theta, so theta is ready in stage 8. theta is the hash's low
12 bits read as signed, uniform over -2,048 to 2,047. Because the hash depends
on the step, a pair's random force changes from step to step and is the same
wherever the pair is computed.

Scalar coefficient
~~~~~~~~~~~~~~~~~~

The DPD force on the home bead is F = coef x d, with

::

   coef = a_ij w/r - gamma (w/r)^2 (d . dv) + sigma theta w/r

in Q4 fixed point. a_ij is chosen by the unordered type pair (10 registers
A_IJ0 to A_IJ9), and gamma and sigma are 8-bit registers. The three terms are
cons, diss and rand in the table above. The candidate takes -F.

Candidate slots and slot credits
--------------------------------

The tile never refuses a CAND. Instead the feeder keeps one slot-credit count
per tile, starting at the slot count (16, ``NUM_SLOTS``). Each CAND issued takes one credit
from every count, each PARTIAL accepted from tile t into its return FIFO gives
one back to count t, and a CAND is issued only while every count is above
zero. The chain's flight time and the return FIFOs' depth are covered by this
exactly, and no tile port is needed for flow control. A CAND that finds no
free slot is a protocol error, and the tile's assertion reports it.

The slot count must cover a slot's whole life at the rate of the chain. A
slot is held from its CAND until its PARTIAL is taken, and PARTIALs leave in
candidate order, so a slot behind a busy one cannot be freed before it. In
tile 7, at a pipeline depth of 20, a slot is held for about 52 cycles: 15 of
chain, 5 of match, 7 more until its last pair issues, 21 for that pair's
pipeline and accumulate, and 4 through the return port, the far FIFO register
and the credit wire. In a normal step few candidates have a pair in a tile,
but one with a single pair holds its slot about as long, and the candidates
behind it keep coming, one every 4 cycles. The tile then needs about 52 / 4,
or 13, slots, and the package has 16 (the feeder's credit counts are 5 bits
wide). With 8 slots, which cover 32 cycles, the bench's rate_normal run took
4.6 to 5.4 cycles a candidate (*Runs of 12-26*); with 16 it takes 4.03 to
4.04, with no stall. In the workload run every candidate makes 16 pairs in
every tile, and a tile finishes one in 8 cycles, so it needs only 7 slots:
the slot cycle model (*Slot cycle model*) finds that with 1,024 halo
candidates 7 slots reach 15.0 up to depth 24 and 8 slots up to depth 32, and
more slots change nothing there.

Register file
-------------

The register file (``pfe_regfile``) is flops and multiplexers beside the
pipelines, with no timing exception on any port. Each entry holds a valid bit,
the home record, the home index and the accumulator.

=============  =====  =========================================================
port class     count  operation
=============  =====  =========================================================
match          4      read one entry's position, index and valid bit, 4-bit
                      address
operand        2      read one entry's record, 4-bit address, one per pipeline
accumulate     2      add one pipeline's force into one entry, 4-bit address
load           1      write record and index, set valid, clear accumulator
unload         1      read one entry's accumulator and index, sharing
                      accumulate port 0's read, which is idle while unloading
=============  =====  =========================================================

Every match and operand port selects across all 16 entries, which makes these
multiplexers the densest wiring of the tile. They are placed between the slots
and the pipelines so that their outputs run straight into the match units and
the pipelines' first stage.

Each accumulate port is a read-modify-write within one cycle, addressed by
the result stage's registered one-hot select: a 16-to-1 multiplexer reads the
selected accumulator, three 21-bit adders add the force, and the entry takes
the sum at the next edge. An entry can therefore take an update in every
cycle, and the next cycle's update sees it. When both pipelines hit one entry
in the same cycle, port 0 carries the sum of both forces and port 1 nothing,
so the selects of the two ports never meet. No update is lost and nothing
stalls. This forward-and-add loop cannot be pipelined away, and it is timed
as an ordinary single-cycle path.

A short script of the flow (flow/scripts/regfile_report.tcl) reports the
register file's placed region and its worst setup slack per port class. In
the placed tile of 22:29 (*Tile placement at full size*, placement parasitics,
ideal clocks) the register file's 3,184 cells spread over 68% of the core,
because its records feed both pipelines in the north and its accumulators
take results from both:

==========  =====  =======  ==========  =====  ======
port class  match  operand  accumulate  load   unload
==========  =====  =======  ==========  =====  ======
slack (ps)  116.8  458.7    133.3       318.1  246.2
==========  =====  =======  ==========  =====  ======

Resets
------

The outcome of each reset at the ports, and each reset's minimum length, are
specified in *Elvan-PFE interface*, "Resets". The inside is as follows.

Each reset pin goes through a plain two-flop synchronizer (``pfe_sync``) in
its own clock domain, so the reset is asserted and released synchronously.
Behind the synchronizer every reset is a synchronous reset: it is data at the
D input of each flop, through the flop's input logic. If the synchronizer only
released the reset synchronously and let assertion pass straight through, its
output would fall at any time, and that edge would reach D inputs inside their
setup windows. Some flops would then leave their old state a cycle before
others, and some could go metastable. A synchronous assertion costs two to
three cycles of delay, which is counted in the minimum length, and it lets
every flop be a plain scan flop, timed as data.

``pfe_reset_sync`` holds the synchronizers near the west edge. Behind the
clk synchronizer, ``rst_n`` passes two more register stages, and in the last
one each tile and the top's own logic have a flop of their own, so that the
wire to a far tile has a full cycle. Each tile registers its ``rst_n`` once
more and every flop of the tile takes that copy. Every clock gate's enable has
the reset ORed in, so flops behind a closed gate take the reset too. The
8-cycle minimum of ``rst_n`` covers the synchronizer (2), the distribution
(2), the gate's cycle (1) and the tile's own register (1), and leaves one
cycle for the synchronizer's uncertain first sample.

``cfg_rst_n`` is synchronized in cfg_clk for the cfg_clk side of the register
port (``pfe_cfg_port``), and that synchronized reset is synchronized again
into clk for the clk side (``pfe_cfg_bridge``). The clk side's handshake flops
and read-data hold register follow this reset and not ``rst_n``. A request
that meets ``rst_n`` is therefore held, performed once in a cycle in which the
clk-domain logic is out of reset, and acknowledged once, and the acknowledge
falls only after the request falls. The 4-cycle minimum of ``cfg_rst_n``
covers its own synchronizer (2 cfg_clk cycles) and the clk side's synchronizer,
which takes under one cfg_clk cycle because clk is almost seven times faster.

Asserted together, the two resets clear everything that either clears
alone, and an access in progress is abandoned. Both clocks must run during a
reset. At power-up both are asserted together, and ``rst_n`` then stays low
until at least 3 cfg_clk cycles after ``cfg_rst_n`` falls (and at least its
own 8 clk cycles): the clk side of the handshake is cleared only through
``cfg_rst_n``'s two synchronizers (2 cfg_clk edges, then up to 3 clk edges),
and with ``rst_n`` at 8 clk cycles alone it could still be unknown when the
clk-domain logic left reset, so that one register access with unknown fields
could be performed. The four-state reset check of the top's netlist found
this case (*Elvan-PFE interface*, "Resets", gives the rule). The bead store
and the force store are not reset, since the next step writes every entry
before it reads it.

Clocks
------

==========  ===========  ============================================
clock       period       use
==========  ===========  ============================================
clk         740.7 ps     all logic but the register port's cfg side
cfg_clk     5 ns         register port, asynchronous to clk
shift mode  10 ns        every clock at 100 MHz while scan_en is 1
==========  ===========  ============================================

``clk`` enters on the west edge at the band's centre line. The tiles get a tree
of the project's own (flow/pfe_top/clock_tree.tcl): a buffered spine runs from
the pin along the band's centre line to the middle of the tile columns, and a
balanced tree there drives the eight tiles' ``clk`` pins: one buffer per column
on the centre line drives a buffer placed beside each of the column's two tile
``clk`` pins, so that the slew at the pin stays low (22 ps at SS in the routed
top of run E, against 51 to 74 ps when the column buffer drove the pins
directly). The tree builder makes the register tree for
the top's own flops, clock gates and SRAMs, and delay cells in front of one
tree or the other bring the top's registers to the arrival of the tiles'
registers, which is the tile pin's arrival plus the tile's own insertion as its
timing view gives it. Chain hops between tiles and returns into the merge then
see near-zero skew. A clock gate whose registers come more than 30 ps after the
mean of the top's flops takes its clock from one level higher in the register
tree, and a port register more than 15 ps from that mean moves to a leaf within
30 um that is nearer it, so that the port budgets, which count from the mean,
hold at every corner (port register skew at most 34.8 ps against 37 ps in run
P). Inside the tile the tree builder makes one LVT tree from
the ``clk`` pin at the centre of the south edge, with a skew bound of 25 ps,
and the scan chains are reordered by leaf clock net before hold repair. The
tile's sign-off (00:13) measured an insertion delay of 222 ps, a skew of 23 ps,
9 ps of skew at the port registers and a clock slew of 26.8 ps. ``cfg_clk`` has
a small tree of its own near the west edge, where the register port sits.

The two clocks meet only in the register port. Every crossing either ends in
a two-flop synchronizer or is held stable until a synchronized flag qualifies
it, so the constraints bound only its delay, to one clk period, and remove its
hold check.

==========================  ==============  ===============================
crossing                    direction       scheme
==========================  ==============  ===============================
request flag                cfg_clk to clk  synchronizer in the clk side
request fields              cfg_clk to clk  held until acknowledged, read
                                            after the synchronized flag
cfg_clk-domain reset        cfg_clk to clk  synchronizer in the clk side
acknowledge flag            clk to cfg_clk  synchronizer in the cfg_clk side
read data hold register     clk to cfg_clk  written before the acknowledge,
                                            captured after it is synchronized
``rst_n``, ``cfg_rst_n``    pin to clock    synchronizer's first stage only
==========================  ==============  ===============================

Sign-off's crossing check on the top (``signoff run signoff/pfe_top.toml
--only crossings``, 22:46) found exactly these crossings and no other: 2 from
the reset pins, 3 synchronized signals (the request and acknowledge flags and
the cfg_clk-domain reset) and 3,179 qualified bits.

Port budgets
------------

Every input and output delay of both levels is a budget: the part of the
cycle that lies outside the level. The budget counts from the mean clock
arrival at the level's own flops, so an outside register is taken to be
clocked like the average register inside. At the top that mean is taken over
the top's flops alone. The SRAMs are left out, and so are the tiles' registers,
because the top is timed with each tile as its Liberty model, whose registers
are not among the top's. In the tile it is taken over the tile's flops. A port
register's own offset from the mean becomes part of its path, and sign-off
bounds it (5% of the period at clk, 37 ps).

==================  =========  ==========  ======================================
ports               clock      budget      reason
==================  =========  ==========  ======================================
top ``nl_*``        clk        400 ps      routers across the die
top ``ie_*``        clk        300 ps      integration engine adjacent
top ``cfg_*``       cfg_clk    2 ns        register port
``scan_*``          its chain  20%         of the chain's clock period
tile ports          clk        see below   the tile's share of a hop (Floorplan)
shift mode          as above   2 ns        functional ports, 10 ns test clock
==================  =========  ==========  ======================================

Inputs are held for hold with a budget of 0 ps at both levels. In the committed
constraints the reference is found while the constraints are read: a procedure of
the sign-off installation puts every delay against the register nearest the
mean at the corner being timed, and the timer then takes that register's late
arrival for a maximum delay and its early arrival for a minimum one.

The constraints that ship with each level's views (``make views-sdc-tile``,
``views-sdc-top``, flow/scripts/ship_sdc.tcl) hold the reference as figures.
For every corner, the early and late arrival of that same register are
measured on the final layout with the parasitics of the views, and each delay
becomes its budget plus the arrival for an input and minus the arrival for an
output. A reader sets ``pfe_corner`` to ``ss``, ``tt`` or ``ff`` first. We do
not ship a ``-reference_pin``, because timers read it differently. For the
output ``nl_up`` of run T the layout tool's timer took the register's early
arrival with a common-path credit, and sign-off's took the late one without
it, which was 37 ps apart. The figures of run T at SS were:

=====  =======  ========  ===========  ==========  =============
level  clock    flops     mean         early       late
=====  =======  ========  ===========  ==========  =============
top    clk      9,274     484.6 ps     449.5 ps    519.7 ps
top    cfg_clk  74        107.0 ps     99.1 ps     115.0 ps
tile   clk      11,115    222.5 ps     203.7 ps    241.4 ps
=====  =======  ========  ===========  ==========  =============

The views' parasitics are those that sign-off extracts, OpenRCX with the kit's
rules and cut resistances, written by flow/scripts/extract_spef.tcl from the
final DEF. The layout tool's own extraction put the top's clk mean 7 ps
earlier at SS and moved its worst port slacks by up to 6.7 ps. With the
extracted parasitics and the shipped constraints, every mode and corner of
each level, read back from its views alone (``make views-check-tile``,
``views-check-top``), gives the worst input and output slacks of sign-off to
within 1 ps.

Flat timing
-----------

Sign-off times the top with each tile as its Liberty model. The flat run
(``make flat-timing``, flow/scripts/flat_timing.tcl) times the whole hierarchy
at SS and FF instead: the top's and the tile's hand-off netlists, the top's
parasitics, the tile's parasitics for each of the eight copies, and the top's
shipped constraints of the functional mode. It shows every path that crosses a
tile's pins (the chain hops, the returns into the merge and the tile's
inputs from the top) with the wiring on both sides, and writes the worst
paths of each kind to reports/flat.

Since the budgets count from the mean at the top's own flops in both, the
flat run's port slacks are sign-off's. The run compares its worst input and
output slacks, setup and hold, with those of the top's sign-off of the same
layout, and fails on a difference above 1 ps that the pending list does not
explain, and on a negative slack. An earlier form of the run read the
committed constraints, whose procedure then took the mean over the tiles'
registers as well. Those lie 5 to 15 ps after the top's flops, and the run
showed port misses of up to 21.7 ps that were not real.

======  =========  ========  ===================  ===================  ===========
corner  setup      hold      register to          across a tile's      ports, off
                             register (setup)     pins (setup, hold)   sign-off by
======  =========  ========  ===================  ===================  ===========
SS      +3.8 ps    +17.0 ps  +13.9 ps             +103.4, +29.8 ps     0.24 ps
FF      +149.0 ps  +5.7 ps   +247.7 ps            +333.2, +19.3 ps     0.10 ps
======  =========  ========  ===================  ===================  ===========

These are run T with the tile of 12-24 03:22. The flat run uses the layout
tool's timer, which takes under half a minute a corner. On a few paths through complex
cells it differs from sign-off's timer by up to 7 ps of setup and 11 ps of hold
(``ie_out_ready`` into the ``ie_out_data`` registers), so the comparison is
made on the worst slack of each kind and not path by path. Sign-off's timer
gave the same flat run within 0.16 ps of sign-off at every port endpoint at
SS, in 15 minutes.

Scan
----

Every flop is a scan flop: full scan with mux-D flops (ASAP7 SDFH, QN output
only). Synthesis maps to plain flops, the flow swaps each for its scan twin
after the floorplan and stitches the chains by location after the first global
placement. The tile has 8 chains (``scan_in[7:0]``). The top has 9 inputs: 8
clk chains and 1 cfg_clk chain (*Elvan-PFE interface*, "Top ports"). Clk chain
k enters tile 0 at ``scan_in[k]``, runs through chain k of each tile from tile
0 to tile 7 (the wiring that the RTL gives), and then through one of eight
pieces of the top's own clk flops to ``scan_out[k]``; the top's cfg_clk flops
form chain 8. The pieces come after the tiles so that every tile's scan input
keeps the net that the RTL names. Chains never mix clocks, so every shift path is timed within one clock. No chain ends
on a synchronizer's first stage, because that flop must feed only its second
stage. In shift mode every clock runs at 100 MHz and ``scan_en`` opens every
clock gate. The shift constraints leave ``scan_en`` free, with the scan ports'
budget of a fifth of the period, so that its own paths into every scan flop
and clock gate, the tiles' included, are timed against the test clock, and
the functional paths with them. In the tile the chains are stitched after the first global
placement, each running up and back down one of eight vertical strips, and
regrouped by leaf clock net after the clock tree to spare hold buffers; a
flush of all eight chains in the routed netlist checks them
(*Tile back end: scan chains, clock tree and routing*). The top's pieces are
stitched by location in a serpentine over the bands that hold flops, and
regrouped by leaf clock net within windows of 64 flops after the clock tree,
each piece keeping its last flop. A flush of all nine chains of the routed top
with its eight routed tiles (``make scan-test-top``) checks them: the clk chains
hold 12,272 to 12,280 flops, the cfg_clk chain 74 (release 1.1; with release
1.2's spare flops 12,374 to 12,434 and 83; in run 14C, with 16 slots in each
tile, 14,194 to 14,354 and 82).

Clock gating
------------

Clock gates are ICG cells behind ``pfe_clock_gate``, with the cell's SE pin on
``scan_en`` so that every gate is open during shift. The synchronous reset is
ORed into every gate's enable, so that gated flops take their reset. Control
flops (valid bits, pointers, counters) are not gated.

=================  ======================================================
unit               gates and their enables
=================  ======================================================
chain stage        PARAM registers, opened by PARAM
register file      per entry, the record (opened by LOAD) and the
                   accumulator (opened by LOAD or an accumulate hit)
candidate slots    per slot, the record (opened by the CAND that takes
                   it), the mask (opened when the match stage writes it)
                   and the partial force (opened by the CAND or a result)
result stage       none, see below
force pipeline     one per stage, opened when a pair enters the stage
top                ie_in and nl_rx data registers, the bead store's write
                   register, the force store's capture and write
                   registers, the merge's stages, each return FIFO entry (64), each link buffer
                   entry (16), the output queue (2)
=================  ======================================================

The result stage samples the pipelines' gated output registers on the plain
clock. A gated register that samples another gated register at the same edge is
correct in silicon and in the four-state simulator, but the two-state simulator
can order the second gate's update first and take the new value (an earlier
version of the tile read every force as 0 there). Elsewhere every gated
register samples plain registers or its own value.

Power grid
----------

The tile's grid has M1 and M2 rails on every row and straps every 5.4 um (20
rows): M5 straps across the rows and M6 straps along them, a VDD and a VSS
strap in each pitch, which take about 10% of M5 and M6. The M6 straps are the
tile's supply pins, and they stop at the M6 corridors (see Floorplan). The top
has the same rails and M5 and M6 straps in its band and strips, and M7 straps
over the whole core, tiles included, every 5.4 um (0.544 um wide, the widest
that M7 allows, a VDD and a VSS strap in each pitch), which take about a quarter
of M7. The M7 straps join the tiles' M6 pins where they cross them; at a pitch of
10.8 um most of the top's drop lay on the tiles' narrow M6 pins between the
tile's middle and the nearest strap (2.72%, run G). Where a channel's M6 strap
runs into a tile pin under an M7 strap, the smaller of the two V6 arrays that
the core and tile grids put there is removed. The SRAMs' supply pins run along M4
across each macro and are crossed by M5 straps every 2.16 um, which join the
M6 straps above. The grids are written in flow/pfe_tile/pdn.tcl and
flow/pfe_top/power_grid.tcl.

The top is fed at the points where the chip's M8 straps cross its M7 straps,
and those points are the sources of its drop analysis (*Elvan-PFE integration
notes*, "Power"). The static drop limit of 3% per rail is shared between the
levels because their drops add: 1% in the tile, measured from its M6 pins, and
2% in the top, measured from the feed points to the tile pins and the top's
own cells. Sign-off's drop analysis takes the share of a 0.7 V supply, so the
shares are 7 mV and 14 mV. The routed tile's static drop is 6.436 mV, 0.92%
(sign-off of the tile, 00:13). The top's static drop is 10.6 mV, 1.51% on VDD
and 1.48% on VSS (whole sign-off of the top, run P, 12-24). The macro
power figures (4 mW per 256 x 64 and 6 mW per 256 x 128) are estimates.

Threshold flavours
------------------

Flops, clock buffers and logic are LVT. SLVT is used only where timing repair
needs it, and on at most 25% of the cells of each level. The project's own
script (flow/scripts/slvt_share.tcl) counts it on the layout as SLVT cells
over all cells except taps, fill and decap, and fails on a cell of unknown
flavour. RVT may replace LVT where slack allows, to recover leakage.

=====  =====  ===========  ==================================================
level  limit  SLVT share   run
=====  =====  ===========  ==================================================
tile   25%    9.6%         routed tile (12-24 00:42), *Runs*
top    25%    22.9%        routed top, run P (12-24), make reports-top
=====  =====  ===========  ==================================================

Floorplan
---------

The floorplan follows the chain. The eight tiles stand in two rows of four
around a central band. The upper row (tiles 0 to 3) is placed R0, and the
chain enters each tile on its west side and leaves on its east side. The lower
row (tiles 4 to 7) is placed R180, so the chain runs back from east to west,
and the hop from tile 3 to tile 4 goes down the east side. The channels
between tiles are at most 12 um wide.

::

    north: nl_* (east part), port registers in a strip
   +----------+-+----------+-+----------+-+----------+
   |  tile 0  | |  tile 1  | |  tile 2  | |  tile 3  |  R0, chain west to east
   +----------+-+----------+-+----------+-+----------+
   |cfg |  bead store,   | force store,    |link|lane|  16 SRAMs upright,
   |rst |  4 pairs,      | 4 pairs,        |    | 3  |  in facing pairs
   |    |  feeder        | merge, output   |    | to |
   |    |                |                 |    | 4  |
   +----------+-+----------+-+----------+-+----------+
   |  tile 7  | |  tile 6  | |  tile 5  | |  tile 4  |  R180, chain east to west
   +----------+-+----------+-+----------+-+----------+
    south: ie_in_* (west half), ie_out_* (east half)
    west: clk at the band's centre line, cfg_*, resets, scan_*

The tile's outline is set from its synthesized netlist at 64% after the scan
swap, 1.5 times as wide as high. The present outline
(flow/pfe_tile/outline.tcl, made by ``make outline-tile`` from 42,976 cells
with 11,323 flops, 7,907.0 um2 after the swap) is 136.134 um wide and 90.990 um
high, with the chain across its width. The first outlines took the least width
at which a row of four tiles spans the band (74.5 x 166.6 um). That made the
top about 570 um high, and the legs from the link registers on the north edge
to the integration engine's on the south edge, about 290 um each, missed by up
to 412 ps in the top's placement (*Top placement at full size*). The wide tile
brings the top back to 329 um. The tile's pins are placed by edge:

=========  ======  ==========================================================
edge       layer   pins
=========  ======  ==========================================================
west       M4      ``ch_in_*``, from 4 um above the south edge, every second
                   track (0.096 um), within the south fifth of the edge
east       M4      ``ch_out_*``, bit for bit at the height of ``ch_in_*``
south      M5      ``clk`` at the centre, ``rt_*`` west of it, ``rst_n`` and
                   ``scan_*`` east of it, every fourth track, clear of the
                   M5 straps
=========  ======  ==========================================================

Because ``ch_in`` and ``ch_out`` bits sit at the same height near the south
edge, a tile's ``ch_out`` faces its neighbor's ``ch_in`` across the channel
in both rows, and the lower row, turned by 180 degrees, faces the band with
its south edge as well.

Within each tile the plan puts the chain stage and slots along the south side
(toward the band), the register file in the middle and the pipelines to the
north of it. Placement regions that held only each unit's registers could not
be used, because the placer treats every region as a fence and left no rows
for the logic between them, so the tile is placed without regions and steered
by its pins. In the placed tile (*Tile placement at full size*) the chain
stage, slots and return port lie along the south edge, the pipelines fill the
north, and the register file lies between them and along the west side.

The top keeps a third of the M6 tracks over each tile for its buses to the far
tiles. The tile leaves three horizontal M6 corridors free of its own wires and
straps, each a ninth of the tile's height (10.11 um), centred at a sixth, a
half and five sixths of it. They are obstructions in the tile's own flow and
are taken out of its LEF abstract, so that the top's router may use them. M7
over the tiles belongs to the top, for its north and south buses and its grid.

The band holds the 16 SRAMs upright in facing pairs. The west macro of a pair
is mirrored (MY), so that both pin edges face a 20 um channel between them.
The bead store's four pairs stand in one row in the west half of the band
beside the feeder, and the force store's four pairs in the east half beside
the merge, centred on the band's centre line. The band keeps 24 um at its
west end for the register port and resets, and 50 um at its east end for the
link logic, held there by a region, and beside it a free lane of 12 um for
the chain hop from tile 3 to tile 4. Strips along the north and south edges,
30 rows (8.1 um) high and as long as their pins' span plus 12 um, hold the
port registers of ``nl_*`` and ``ie_*`` and the logic between their pins and
those registers, the port buffers and the inverters behind the output
registers included (until release 1.1 these were left out, and the placer
put them at the strips' ends; *Release 1.2 runs of 12-25*, "The top, third
attempt"). Tiles are 10.044 um apart, with a margin of the same width
at each side for the chain's entry, its exit and the hop from tile 3 to tile
4. The top's core width follows from the tile row, and its height from the
62% utilization, with the band at least as high as the SRAM rows. These sizes
are set in flow/pfe_top/floorplan.tcl, which finds the tiles, the SRAMs and
the chain's order by query.

Both levels place the same tap cell, ``TAPCELL_ASAP7_75t_R``, as end caps and
every 25 um along each row, offset in alternate rows. The top's rows stop a
halo away from each macro, and the pieces in the tile channels and side
margins, too short for a tap, are left empty under hard placement blockages,
so that sign-off's placement check finds a row at every height. One master at
both levels matters because sign-off's wells item takes as taps the cells of
the masters that the judged level places: with the top on
``TAPCELL_ASAP7_75t_L`` it counted every n-well inside the tiles as reaching
no tap (*Release 1.0 runs of 12-24*).

In the latest top placement (run I of *Top placement at full size*, with the
tile's own views from its placed layout) the die is 596.9 x 329.4 um, the
band 129.0 um high, and the tile channels 10.03 to 10.07 um wide.

The top's pins are placed by edge: ``nl_*`` on the north edge east of 45% of
the width, above the link logic, ``ie_in_*`` on the south edge's west half
toward the bead store, ``ie_out_*`` on its east half toward the force store,
and ``clk`` on the west edge at the band's centre line, with ``cfg_*``,
``rst_n``, ``cfg_rst_n`` and ``scan_*`` on the west edge beside the band.
Every port of both levels but the clocks, the resets, the scan ports,
``ie_out_ready`` and the tile's ``rt_ready`` is registered at the edge.
``ie_out_ready`` drives the load enable of the ``ie_out_data`` and
``ie_out_valid`` registers and, through the pops, the class 1 buffer and the
output queue. The tile's ``rt_ready`` drives the enable of the return register (79
bits), the take of the next PARTIAL and the free of the head slot. The
feeder-to-tile-0, tile-3-to-tile-4 and far-tile return wires each have a full
cycle, flop to flop. The tile's constraints give each port the part of the
cycle that lies outside the tile:

===========================  ===========  =====================================
tile ports                   outside      reason
===========================  ===========  =====================================
``ch_in_*``, ``ch_out_*``    60%, 444 ps  40% inside each tile, the rest for a
                                          channel of at most 12 um
``rt_*``, ``rst_n``          70%, 518 ps  wire to the merge or the reset
                                          register in the band
``scan_*``                   20%          as at the top
===========================  ===========  =====================================

Utilization
-----------

Both utilizations are measured on the placed, scan-swapped design by the
project's own script (flow/scripts/utilization.tcl). Cells are every placed
standard cell, logic, flops, clock gates, buffers and taps, without fill or
decap cells.

=====  ===================================================  =====  ===========
level  definition                                           start  measured
=====  ===================================================  =====  ===========
tile   standard cells over the core area                    64%    71.4%
top    (top cells + SRAMs + tiles) over the core area       62%    62.9%
=====  ===================================================  =====  ===========

Both figures are those of the placed design after timing repair, the tile's in
run 14A (*Runs of 12-26*) and the top's in run I (*Top placement at full
size*). The tile's outline was set at 64% from the RTL of 2a1f879, with 8
candidate slots. With 16 slots its cells fill 71.4% of the same outline, which
the die-area goals of both levels and the top's released abstract hold; the
routed tile reaches 77.3%. The tile's core is sized from its area after the
scan swap: the synthesized area, plus the difference between the scan flop and
the plain flop for every flop, plus the clock gates. A core sized from the
plain flops would start placement near 75%.

The outlines follow from these areas, as the floorplan scripts compute them
(flow/scripts/tile_outline.tcl, whose result is committed in
flow/pfe_tile/outline.tcl, and flow/pfe_top/floorplan.tcl, from the synthesized
netlists of the RTL at 2a1f879):

===========================================  ==============  =====================
area                                         um2             outline
===========================================  ==============  =====================
tile: cells after the scan swap (11,323       7,907.0         at 64%: core and die
flops), synthesized netlist of 42,976 cells                   136.134 x 90.990 um
                                                              (12,386.8 um2)
top: its own cells as synthesized             4,048
top: growth of its flops to scan flops        681
SRAMs: 8 of 256 x 128 (16.72 x 84.0 um)       16,854
and 8 of 256 x 64 (16.72 x 42.0 um)
tiles: 8 x 12,386.8                           99,095
top: all of the above                         120,678         at 62%: core 594.756 x
                                                              327.240 um (194,628
                                                              um2), die 596.916 x
                                                              329.400 um
===========================================  ==============  =====================

The tile's core area is its scan-swapped cell area at 64%, drawn 1.5 times as
wide as high (or wider, if the band between the tile rows needs it), so that
the top stays short from north to south and each register-to-register leg of
the link across the band stays short. The
top's core width is that of the four tiles in a row with their channels, and
its height follows from the area at 62%, with the band between the tile rows
taking what is left after the tiles and the port strips.

Implementation status
---------------------

Both levels are routed at full size and signed off for release 1.0 (commit
47425fa). Timing is at SS for setup and at FF for hold, with scan flops,
clock gates, 5% derates, 25 ps of setup and 8 ps of hold uncertainty,
propagated clocks and extracted parasitics, as sign-off measured it in the
release runs (*Release 1.0 runs of 12-24*):

=====  ========  =======  ======  =====  ===  =====  =============================================
level  setup     hold     util    SLVT   DRC  drop   run
=====  ========  =======  ======  =====  ===  =====  =============================================
tile   +12.2 ps  +4.7 ps  67.9%   8.5%   0    0.95%  ``signoff run --release`` of the tile (12-24
                                                     15:50), SIGNOFF PASS, 28 passed
top    +5.3 ps   +4.0 ps  63.3%   12.9%  0    1.53%  ``signoff run --release`` of the top, run Z1
                                                     (12-24 16:11), SIGNOFF PASS, 30 passed
=====  ========  =======  ======  =====  ===  =====  =============================================

The tile's pins reach the top through pin access regions that the tile's
routing keeps free, so the top routes with no router marker at the tiles; the
top's empty rows in the channels, under hard placement blockages, let sign-off's
placement check give its verdict; flat timing counts the top's port budgets
from the mean arrival at the top's own registers, as the top's sign-off does;
and both levels place the same tap cell, so that sign-off's wells item finds
the tiles' taps in the top. One row stands for the early run only (its tap
rule counts the empty channel rows). The top's paths through the SRAMs rest on
their typical-only view, so its figures there are estimates.

The RTL is that of commit 2a1f879 for both levels, and these runs called for no
change to it. The four-state reset check found that the reset table's minimum
lengths did not cover the power-up with both resets (see "Resets"); the rule
for it is in the interface, and the RTL is unchanged.

Release 1.1
-----------

Release 1.1 is a new implementation of the top from its placement on, for
area and power, with release 1.0's RTL, constraints, tile and views, and with
the top's outline, pins, pin order and floorplan arrangement as released, so
that the chip keeps release 1.0's abstract of the top. Release 1.0 stays
buildable from its commit, 47425fa.

* The pins come from release 1.0: ``make placement-release-1.0`` builds
  release 1.0 from its commit to its global placement, after which its pins
  no longer move; ``flow/pfe_top/released_pins.tcl`` lists them (generated by
  ``flow/scripts/pin_list.py``, compared by ``make check-pins-top``), and the
  global placement places them where release 1.0 placed its pins again.
  Sign-off's frozen check (pins, pin order, outline, ports) starts from
  release 1.0's global placement database.
* The timing-driven global placement buffers while the cells are still
  spreading; its buffers are taken out before the electrical repair, which,
  with the timing repair of the placed stage, buffers again on the placed
  cells. The placement stages estimate the wires by the kit's extraction
  rules, layer by layer, as extraction will read them; from the clock tree on
  the stages keep the layout tool's wire values, since the clock tree builder
  does not run on the rules (CTS-0900).
* The timing ECO aims at sign-off's bars: hold repaired to 5 ps, slew held to
  304 ps, and the link inputs timed 12 ps later than their budget, since the
  flow's extraction reads up to 6.8 ps more setup slack on them than
  sign-off's. A net that stays over its slew limit behind its largest driver
  is routed again on M6 and M7.
* The recovery ECO stage (``make recover-top``) follows: hold buffers that no
  end needs and setup-repair buffers whose driver takes their loads come out,
  the changed nets are routed again, and SLVT cells go back to LVT where
  every path through them keeps its margin. Its margins are sign-off's bars
  plus the largest gap measured between the flow's extraction and sign-off's.
  Cells that drive a net held constant (the scan enable's tree) keep their
  place and flavour.
* The power grid gets, in the recovery stage, the via stacks that the grid
  builder leaves out where a core-grid M5 strap ends on a followpin rail of
  its own net (under the force banks, where the core grid stops 1.08 um off
  the SRAMs), and the signal nets beside them are routed again.
* Routing and the ECOs run without a wall-time limit, so that the layout
  repeats on any machine at the fixed thread count.

The targets and what the release reached are in the README and *Elvan-PFE
release notes*, "Release 1.1"; the runs in *Release 1.1 runs of 12-25*.

Release 1.2
-----------

Release 1.2 puts spare cells into the base layers of both levels and adds a
metal-only ECO stage that uses them, so that a late change of the function
needs new metal masks only. The RTL (2a1f879), the testbench, the constraints
and budgets, and each level's outline, pins, pin order and ports stay as
released. Release 1.1 stays buildable from its commit, b6802e6. Both levels
carry spares, and the top is built on the new tile's views (*Release 1.2
runs of 12-25*).

* Spare clusters. A cluster holds one of each: NAND2x1, NOR2x1, two INVx1,
  XOR2x1, AO22x1 (the kit has no 2:1 mux), AOI21x1, BUFx2 and BUFx4f, two
  SDFHx1 scan flops, and a TIEHIx1 and a TIELOx1 that hold every input, all
  LVT. Gate outputs stay open, and gates and ties are ``dont_touch``. The
  flops are left free, so that the clock tree builder connects them: each
  goes into the scan chain in front of the nearest flop, on that flop's clock
  and scan enable, with D held low, and stands beside that flop when it lies
  within 5 um, so that it shares its leaf of the clock tree. The second flop
  of a cluster takes another clock where a flop of one lies within reach.
* Amount and place. A stage after placement (``spares``,
  ``flow/scripts/spares.tcl``) inserts 1.2% of the placed standard-cell area
  as clusters, so that they stay over 1% of the final area, and adds clusters
  until every logic cell lies within 16 um of a cluster's place (the bar of
  20 um less a cluster's spread). The places come from a weighted k-means
  over the logic, with double weight on the scheduler, slots, register file
  and ports; each place is the least crowded 4 um bin with logic within a
  third of the reach, and at the top it would stay out of the port strips
  where another place reaches the same logic. The cells take free sites only:
  every placed cell is locked while they are legalized. ``make
  spares-report-tile`` (``flow/scripts/spare_report.py``) lists the spares by
  type and cluster, the farthest logic cell from a whole cluster, the share
  of the area and the utilization at the start without them.
* The top's spares. The same mix and stage, with a reach of 32 um against the
  bar of 40 um (the repairs after the stage put buffers where no logic
  stood), three clusters within that reach of every cell of the register
  block and its port, and no cluster in the force strip or within 12 um of
  its ends. The top's spare flops are off the clock while the logic's tree
  is built, and then get a tree of their own from a buffer on their clock's
  port net, with delay cells in front until their mean arrival is within 12
  ps of the registers', on placement estimates at the clock tree stage and
  again on the global routes, which foretell the routed tree (placement
  estimates read its long wires some 45 ps slow). Hung on the logic's leaves
  they broke the clock slew limit or moved the detailed route.
* The tile gets a timing ECO on its routed database (``flow/pfe_tile/eco.tcl``):
  setup repaired on the extracted wires, aimed at 13 ps, then SLVT cells back
  to LVT wherever every path through them keeps that margin; hold stays with
  the global route stage's repair. The tile's scan chains never end on a flop
  whose output reaches a port, on a synchronizer's first stage or on a spare
  flop.
* Frozen checks. The tile's sign-off keeps its pins, pin order, outline and
  ports against release 1.1's tile, rebuilt from b6802e6 as far as its
  placement (``make placement-release-1.1``). The top's keeps them against
  release 1.0's global placement, rebuilt on release 1.0's own tile views:
  those of the tile of b6802e6 (``make views-release-1.1``).
* The metal-only ECO stage is described in eco/ (``make metal-eco-tile`` and
  ``metal-eco-top``); each change on it has its own sign-off configuration,
  judged by a whole run.

The targets and what the release reached are in the README and *Elvan-PFE
release notes*, "Release 1.2"; the runs in *Release 1.2 runs of 12-25*.

Layout of 12-26
---------------

The layout of 12-26 (the tile of run 14A and the top of run 14C, *Runs of
12-26*) changes the function in two places and lays out both levels again, in
the released outlines, with the released pins, pin orders and ports.

* The link receiver counts a reserved flit's credit and a remote force's
  move in the same cycle as two freed entries, and it returns no credit for a
  remote force that was out of the class 1 buffer while the link was down,
  whose entry the link reset has already counted among the 8. It marks each
  force as it is taken from the buffer, so that no signal of the link's state
  crosses to the engine port on the south edge.
* The tile holds 16 candidate slots ("Candidate slots and slot credits"), and
  the feeder's credit counts are 5 bits wide.
* The shift constraints of both levels leave ``scan_en`` free, with the scan
  ports' budget, so that its paths into every scan flop and clock gate are
  timed against the test clock, and the views carry its arcs ("Scan").
* The top's floorplan check in CI (``flow/pfe_top/report_placed.tcl``) holds
  each tile's orientation to its row, each SRAM pair's to the plan, and every
  row and cell clear of the macros' halos.

The figures are in the README; the runs in *Runs of 12-26*.

Sizing and verification
-----------------------

``NUM_PIPES`` in the shared package is the sizing parameter, 2 planned and 1
allowed, with no override at instantiation. At the first synthesis the tile is
synthesized with both values, and the value whose cell count comes nearest
38,000 cells per tile is kept. With one pipeline the throughput goal becomes
7.5 pairs per cycle. *Tile cell counts for one and two force pipelines* records the counts
(``make count-tile``):

============  ==============  =============  ===========
synthesis     two pipelines   one pipeline   nearest
============  ==============  =============  ===========
first         47,145          28,905         one, by 50
latest        42,085          26,270         two
============  ==============  =============  ===========

The first synthesis would have picked one pipeline by 50 cells, and the
design review's answer to that risk (R12) was to remove wasteful logic before
the choice. With the multipliers as carry-save trees and other savings, the
two-pipeline tile is 4,085 cells over 38,000 and the one-pipeline tile 11,730
under, so ``NUM_PIPES`` stays 2. The two-pipeline tile is 11% over the
estimate of 38,000 cells.

The tile is tested where it stands, in the top's testbench, and not with a
bench of its own. All eight copies are exercised by every run, the tile's
ports are internal to the top and their protocol is covered by the top's
assertions, and sign-off tests a hardened block either way. The pipeline and
tile unit checks under tests/ are quick development checks. The testbench's
runs, and what each of them checks, are listed in *pfe_top testbench*, and
the cases of the design review are followed to their tests and results in
*Elvan-PFE review table*.
