Tile sign-off
=============

The latest whole sign-off of ``pfe_tile`` (``signoff run signoff/pfe_tile.toml -j 4
--out build/pfe_tile/signoff-final``, no ``--only``, 12-24 07:19 to 07:44) judged
the routed tile of 00:42 with the committed files of commit d27608a (views with
the merged abstract again, the SRAM models with their falling-edge check):

.. code-block:: text

   SIGNOFF PASS pfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with the figures of the runs below (setup +13.1 ps, hold +6.1 ps, drop 0.94%,
coverage 99.7% and 99.5%, mutants 30 of 30 and 19 of 20, record 17 of 17).

The whole sign-off before it (``make signoff-tile``, which runs
``signoff run signoff/pfe_tile.toml -j 3``, no ``--only``) judged the routed tile
of 12-24 00:42 (RTL at 2a1f879) with the views of 12-24 03:23, whose abstract
keeps its obstructions clear of the signal pins and whose GDS stream writes no
dates, and with the tile bench as an extra bench of the mutant and coverage
checks (commits 79ea398 and 7c223a4):

.. code-block:: text

   SIGNOFF PASS pfe_tile: 27 passed

It ran from 12-24 03:23 to 04:32 on cores 0 to 2, beside other work on the
machine. Its figures are those of the run of 00:43 below (same layout), but for
the mutants: 30 of 30 caught over all modules (100%) and 19 of 20 in control
logic (95%), against 28 and 18 before the tile bench joined the check. The run
was not recorded (no ``--record``), so runs/signoff.csv keeps the 00:43 run's
row. The SRAM models gained their falling-edge check (commit 4792b7c) after
this run; the tile's RTL and layout are the same.

The run before it, ``signoff run signoff/pfe_tile.toml -j 8 --record`` on the
same layout, RTL at 2a1f879, gave:

.. code-block:: text

   SIGNOFF PASS pfe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

It ran from 00:43 to 01:07 on cores 0 to 7, beside other work on the machine.
The tile's bench is the top's testbench, which reaches the tile through the top
(``pfe_tb.dut.u_tile_0`` to ``u_tile_7``). The project's own checks of the same
database passed too: the routed reports (no negative slack at SS or FF, eight
complete chains), the scan flush of all chains and the two equivalence jobs.

Figures
-------

From ``report.json`` of that run.

=================================  ===============  =========================================
figure                             value            limit or note
=================================  ===============  =========================================
setup slack, func, SS / TT / FF    13.1 / 61.5 /    0 or more; clk at 740.7 ps, 25 ps
                                   88.2 ps          uncertainty, 5% derates
hold slack, func, SS / TT / FF     15.2 / 9.6 /     0 or more; 8 ps uncertainty
                                   6.1 ps
setup slack, shift, SS             7,774.5 ps       100 MHz
clock latency (mean, SS)           222.5 ps
clock skew                         22.3 ps
port register skew                 9.3 ps           30 ps (ASAP7: 5% or 30 ps)
clock pin slew (TT)                26.8 ps          60 ps
static drop                        0.94% (6.6 mV)   1% (the tile's share of 3%)
power (workload run, TT)           35.1 mW          leakage 0.11 mW, clock 6.1 mW
cell area, utilization             8,357.7 um2,     taps, fill and decap left out of the area
                                   67.8%
wire, vias                         279,991 um,
                                   507,529
router markers, DRC, LVS           0, 0, pass       15,430 markers in rules that stock
                                                    blocks break too, not judged
coverage (lines, branches)         99.7%, 99.5%     90%
mutants (all, control)             93.3%, 90.0%     26 of 30, 14 of 20
bench pairs per cycle              15.222           goal 15.0
=================================  ===============  =========================================

Notes that the run printed, each checked by nothing else here:

* ``equiv``, ``rtl``: compared only with ``scan_en`` = 0, and the scan outputs are
  not compared; ``rtl`` says that 64 of 33,562 compare points rest on 20,000
  random cycles (force pipeline stage 4) rather than a proof.
* ``drc``: the deck ran on 36 of the die's 140 windows of 10 um.
* ``lvs``: ASAP7 has no LVS deck; the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
* ``crossings``: shift mode was not searched.
* ``power``: the activity comes from a run without cell delays, so glitches are
  left out.
* ``ir``: static, with ideal supplies at the tile's 33 M6 pin shapes of each net.
  The 0.94% leaves little of the 1% share; the top's part of the drop is separate.

Earlier runs
------------

============  ============================  ===========================================
time          database                      verdict and failing items
============  ============================  ===========================================
23:07         first routed tile             FAIL: bench, coverage, mutants, gatesim,
                                            power, ir (the bench did not build), record
23:54         the same                      FAIL: gatesim
00:18         chains regrouped by leaf      PASS
              over the whole chain
00:43         chains regrouped within       PASS
              windows of 64 flops
03:23         the same, views with open     PASS (27 checks)
              pins, tile bench in the
              mutant check
07:19         the same, merged abstract,    PASS (27 checks)
              final SRAM models
============  ============================  ===========================================

* 23:07: the tile's bench is the top's, which instantiates the top's SRAMs, and
  the tile's configuration had no ``[[macro]]`` entry for them: ``Cannot find file
  containing module: 'fakeram_256x64'``. The configuration now names both SRAMs
  with the bench's models (writes replace the word). ``record`` failed because
  ``runs/signoff.csv`` had no row for the tile; the later runs used ``--record``.
  Everything on the layout itself passed already: setup 13.5 ps, hold 5.1 ps,
  drop 0.92%.
* 23:54: every gate-level run stopped at time 0 on the top's assertion that tile
  t forwards PARAM with index t + 1, which judged the chain from a random start
  before reset had acted (``pfe_top.sv:579: Assertion failed in
  pfe_tb.dut.g_param_check[3]``). The RTL's checks now wait for four cycles of
  reset (2a1f879), and gate-level simulation has passed since.
* 00:18 against 00:43: the regrouping of the scan chains by leaf clock net is
  described in *Tile back end: scan chains, clock tree and routing*. The 00:18 database read a drop of
  0.97% and 35.3 mW against 0.92% and 33.2 mW for the first routed tile with the
  same workload; the 00:43 run used a longer workload of the revised testbench
  (33,810 cycles against 20,754), so its power is not comparable with those two.
