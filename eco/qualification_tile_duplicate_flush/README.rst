Qualification change: duplicate FLUSH mark (tile)
=================================================

This change exists to qualify the metal-only ECO stage on the tile. It is not
part of any release, and the repository's RTL and testbench stay as they are.

The feeder sends one FLUSH per batch, so a FLUSH that directly follows another
on the chain means a fault upstream; today the tile merges it into the pending
one without a trace. With the change the chain stage keeps two flags, the kind
of the last record (was it a FLUSH) and whether a FLUSH followed a FLUSH since
the last PARAM. Such a FLUSH, and every later FLUSH up to the next PARAM,
leaves the tile at ``ch_out`` with bit 0 of its index set. The index of a
FLUSH is read by no tile and by no part of the top, and the tile's ports do
not change.

``rtl.patch`` changes ``pfe_chain_stage``: two new registers and a changed
next state of ``ch_out_index[0]``. ``tb.patch`` teaches the tile bench's chain
check the mark and adds the run ``+test=flush_repeat``: a batch of three
entries with a FLUSH directly after another (the entries are unloaded once,
and the second FLUSH is marked), then a third FLUSH after the unload (marked,
and the entries are unloaded again), then a batch with a single FLUSH after
its PARAM (unmarked). ``make metal-eco-tile-test`` runs it on the RTL as
released, where the chain check must fail, and on the patched copy, where the
run must pass.

A first choice of change put a mark into bit 4 of ``rt_pairs`` of UNLOAD
records. Its patch changes the next state of the return register, whose path
from ``rt_ready`` has about 10 ps of setup slack at the slow corner in
sign-off; the patched layouts missed setup there by 162, 100 and then 51 ps
(the last with the late select passing a single AO22), so that change was
left for this one, whose logic is off the return path.
