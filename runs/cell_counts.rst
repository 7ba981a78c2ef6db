Tile cell counts for one and two force pipelines
================================================

The sizing parameter ``NUM_PIPES`` is chosen after the first synthesis: the
tile takes the value whose cell count comes nearest 38,000. We synthesized the
tile with both values at the slow corner (LVT, registers kept with their names
and polarity, flops without a scan twin barred, ``clk`` at 740.7 ps) with
``make count-tile``. The one-pipe netlist comes from a copy of the package in
``build/pfe_tile/one_pipe/`` with ``NUM_PIPES = 1``; nothing else changes.

The counts were taken while the tile's RTL was still being written, on a work
tree over commit 0ea9702 (and 5241cf5 for the first two rows) whose tile files
were not yet committed. Each row names the hash of the file list's contents
(``sha256sum`` of the files in ``build/pfe_tile/files.f``, first 12 digits).

=====  ============  ==========  =========  ========  =========  ========
time   RTL files     pipes       cells      flops     area um2   nearest
=====  ============  ==========  =========  ========  =========  ========
21:57  (14 files)    2           47,145     11,098    7,438
21:57  (14 files)    1           28,905     8,307     4,806      1 pipe
22:03  2017e458eed1  2           44,892     11,058    7,153      2 pipes
22:03  2017e458eed1  1           27,334     8,303     4,611
22:19  59026add1864  2           43,447     11,274    7,113      2 pipes
22:19  59026add1864  1           26,948     8,439     4,617
22:40  e2d91e6bd2b2  2           42,085     11,147    6,911      2 pipes
22:40  e2d91e6bd2b2  1           26,270     8,396     4,531
=====  ============  ==========  =========  ========  =========  ========

At the first synthesis the rule picked one pipeline, by 50 cells
(9,145 over against 9,095 under). By 22:03 the multipliers had moved from
``pfe_mul_rows`` to carry-save trees (``pfe_csa_tree``, ``pfe_square_csa``),
and the two-pipe tile had lost 2,253 cells. From then on the rule keeps two
pipelines: at 22:40 the two-pipe tile is 42,085 cells, 4,085 over 38,000, while one
pipeline is 11,730 under. The two-pipe tile is 11% over the plan's estimate.

Of the 11,147 flops of the two-pipe tile at 22:40, the register file holds
3,152 (16 entries of valid, index, record and accumulator), each force pipeline
2,666, the candidate slots 1,811, the chain stage 395 and the result stage 231.
Part of each pipeline is the position difference carried to the force products
(6 registers of 78 bits, 468 flops a pipeline; at 22:03 it was 12 registers).

The design keeps ``NUM_PIPES = 2``: the rule picks it from the second
synthesis on, and the throughput goal of 15.0 pairs per cycle needs two
pipelines in each tile. The counts are to be taken again on the first commit
that holds the tile's RTL.
