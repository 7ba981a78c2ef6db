Top sign-off runs
=================

Whole runs of 12-24
-------------------

Two whole runs of ``signoff run signoff/pfe_top.toml --record`` (no ``--only``)
judged the routed top of run P (*Top clock tree and routing at full size*), RTL at
2a1f879, each with 5 jobs beside other work on the machine:

=====  ==========================================  ===================================
start  layout and views                            verdict
=====  ==========================================  ===================================
05:44  run P, as routed (copied to                 SIGNOFF FAIL: 26 passed; failed:
       build/pfe_top/snapP), the signed-off        mutants (an error of the SRAM
       tile's views of 01:07                       models' wording, below); open:
                                                   placement, lvs
06:51  run T, which the committed flow rebuilt     SIGNOFF OPEN: 27 passed; open:
                                                   placement, lvs (both ``tool:``
                                                   rows)
       from synthesis identical to run P
       (final.def 946ac490), in build/pfe_top;
       the tile's views and report of 04:32
=====  ==========================================  ===================================

The run of 06:51 ended at 07:49; its verdict line:

.. code-block:: text

   SIGNOFF OPEN pfe_top (not signed off): 27 passed; open: placement, lvs; not
   applicable: frozen, antenna, rebuilt, faults, record

Its mutant check caught 28 of 30 over all modules and 18 of 20 in control logic
(2,683 s), its drc check took 3,466 s and found no judged marker, and it wrote its
16 figures to runs/signoff.csv (``--record``). Every other figure is that of run
P below.

The run of 05:44 took 56 minutes, of which drc took 3,351 s on 396 of the die's
1,980 windows of 10 um (the check draws a fifth of them) and found no marker that
it judges (233,496 markers lie in 13 rules that stock blocks break too). Its
mutant check stopped before it began: the check builds black boxes of the SRAMs
from their simulation models by keyword, and cut the lines of the new
falling-edge check's messages, which named an input, into them (``Yosys cannot
read the RTL: boxes.v:9: syntax error``). The messages were reworded (commit
4379494), and the check read the models again.

Before them, ``signoff run signoff/pfe_top.toml --only drc -j 4`` on run G's copy
(03:01 to 03:45) gave the top's first drc verdict: no judged marker on 396
windows in 2,628 s; its one failing item was the pending row that still said the
check had never finished.

Figures of run P (``report.json`` of the 05:44 run; the 06:51 run judged the same
layout):

================================  ====================  ====================================
figure                            value                 limit or note
================================  ====================  ====================================
setup slack, func, SS / TT / FF   3.7 / 99.0 / 149.0    0 or more (ps)
hold slack, func, SS / TT / FF    16.9 / 10.9 / 5.6     0 or more (ps); shift mode the same
clock latency (mean, SS)          484.6 ps
clock skew                        62.0 ps
port register skew                34.8 ps               37.0 ps (5% of the period)
clock pin slew (TT)               46.1 ps               60 ps
static drop, VDD / VSS            1.51% / 1.48%         2% (the top's share of 3%), at
                                  (10.6 mV)             the 880 feed points of the chip's
                                                        M8 straps every 43.2 um
power (workload run, TT)          432.0 mW              the eight tiles at 35.1 mW each
                                                        from the tile's run, SRAMs at the
                                                        configuration's estimates
cells (top's own)                 41,539 placed,        cell area 7,080.8 um2,
                                  20,689 synthesized    utilization 63.4%
wire                              1,085,613 um
drc, routing                      0 judged markers,     drc on 396 of 1,980 windows
                                  0 router markers
coverage (lines, branches)        99.8%, 99.8%          90%
bench pairs per cycle             15.222                goal 15.0
================================  ====================  ====================================

Open in both runs, each a ``tool:`` row of ``signoff/pending``:

* placement: ``check_placement gave no verdict``, with
  ``vector::_M_range_check: __n (which is 1190) >= this->size() (which is 523)`` in
  its log, as on 12-23; tried again with signoff 1.6d. The flow's own
  ``check_placement -verbose`` passes at every stage and stands in.
* lvs wells: ``1352 n-wells reach no tap``, all inside the tiles: 1,352 is 8
  tiles times the 169 n-well strips of a tile's 337 rows, and each point given
  lies on a tile's middle (x = 68.067 um in the tile). The check's own note says
  that the tiles are traced to their pins and not checked inside, while its wells
  item counts their n-wells and not their taps. The tile's own whole run passes
  wells on the same tile GDS (04:32) and stands in.

Runs of 12-23
-------------

Sign-off of ``pfe_top`` (``signoff/pfe_top.toml``) ran three times on routed
layouts, each with 4 jobs on cores 5 to 8. Each run read a copy of the layout's
files (``final.def``, ``final.gds``, ``synth.v`` and the tile's views) in
``build/pfe_top/snapshot``, given by ``-D top_build=build/pfe_top/snapshot -D
tile_views=build/pfe_top/snapshot/tile_views``, so that the flow could go on in
``build/pfe_top`` meanwhile. The RTL was 2a1f879 in all three.

=====  ======  =========  ===========================================  ==================
start  layout  tile LEF   checks                                       verdict
=====  ======  =========  ===========================================  ==================
00:34  run C   1cd38b99   whole; stopped after 40 min in drc           none
01:12  run E   f7617c70   all but drc, mutants and coverage            SIGNOFF FAIL
01:37  run G   f7617c70   all but drc, mutants and coverage,           SIGNOFF FAIL
                          with ``--record``
=====  ======  =========  ===========================================  ==================

The whole run could not finish in the session. Its drc check splits the
597 x 329 um die into 614 windows of the kit's deck; after 30 minutes it had
judged 41 of them, about 2.5 a minute with three at a time, which puts the check
near four hours. The run was stopped at 01:14, and the later runs leave drc out;
mutants and coverage, which judge the RTL and the bench and not the layout, were
left out with it. Coverage passed in the whole run (3 of 3 items). No drc result
of the top existed that day.

Checks by run of 12-23
~~~~~~~~~~~~~~~~~~~~~~

=============  ==================  ==================  ==================
check          run C (whole,       run E               run G
               stopped)
=============  ==================  ==================  ==================
lock           PASS                PASS                PASS
size           PASS                PASS                PASS
structure      FAIL (15 unread     FAIL (5 scan_out    PASS
               inputs)             nets with two
                                   drivers)
placement      ERROR               ERROR               ERROR
design         PASS                PASS                PASS
grid           PASS                PASS                PASS
equiv          FAIL (tile 0's      PASS                PASS
               scan inputs)
rtl            FAIL (same)         PASS                PASS
crossings      PASS 8 of 8         PASS                PASS
lvs            FAIL (tiles of the  FAIL (wells)        FAIL (wells)
               lower row moved)
slack          FAIL -34.7 ps       FAIL -22.4 ps,      FAIL -25.6 ps,
                                   hold -1.0 ps        hold -1.5 ps
clocks         FAIL port skew      FAIL port skew      FAIL port skew
               64.7 ps late        48.3 ps late        42.6 ps early, SS
                                                       only
electrical     FAIL 3 slew pins    FAIL 2 slew pins,   FAIL 4 unbuffered
                                   4 unbuffered ports  ports
routing        PASS 6 of 6         PASS                PASS
ir             PASS                PASS                FAIL 2.72 %
power          PASS                PASS (151 mW)       PASS (432 mW)
bench          PASS                PASS                PASS
gatesim        PASS 20 of 20       PASS                PASS
sdc,           PASS                PASS                PASS
constrained,
exceptions
levels         not reached         FAIL (no run of     PASS
                                   the tile's found)
record         not reached         ERROR (no row)      N/A (16 figures
                                                       written)
drc            stopped             not run             not run
=============  ==================  ==================  ==================

Run G's verdict line:

.. code-block:: text

   SIGNOFF FAIL pfe_top (not signed off): 20 passed; failed: placement, ir, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults,
   record; not run: coverage, mutants, drc

and its figures from ``report.json``:

.. code-block:: text

   bench_pairs_per_cycle=15.222 synth_cells=20689 die_area_um2=1.9662e+05
   core_area_um2=1.9463e+05 cell_area_um2=7213.3 wire_length_um=1.0684e+06
   power_mw=432.02 period_ns=0.7407 setup_slack_ns=-0.025639
   hold_slack_ns=-0.001525 timed_endpoints=43874 exceptions=26

Causes and fixes, 12-23
~~~~~~~~~~~~~~~~~~~~~~~

* structure, run C: 15 inputs that the interface leaves unread (``cfg_wdata[31:24]``,
  ``ie_in_data[127:122]``, ``nl_tx_credit[0]``) now have ``[[allow]]`` entries with
  the reason from the interface.
* lvs, run C: the four tiles of the lower row stood one tile away from their place
  in the GDS (``only the GDS has a pfe_tile at 303.522 9.210 um``). The GDS merge had
  the tile's LEF by a relative path, which KLayout takes from the DEF's folder; it
  made an empty stand-in for the tile, turned it about its corner and did not move
  it by its size. The merge now gives every LEF by its absolute path and stops when
  a DEF master has no LEF macro.
* equiv and rtl, run C: ``8 of 2896 macro inputs differ``, tile 0's ``scan_in[7:0]``.
  The stitch had put the top's flops ahead of tile 0; the pieces now follow tile 7,
  so the tiles' scan inputs keep the RTL's nets.
* structure, run E: after that change the tile's exit net kept the name of the
  port ``scan_out[k]``, and the netlist gave that name two drivers. The stitch now
  renames it ``scan_exit_k``.
* levels, run E: ``no run of its own has judged this GDS``. The tile's run writes
  to ``build/pfe_tile/signoff``, so its ``[[macro]]`` entry now names that report.
* record, run E: ``runs/signoff.csv has no row for pfe_top``; run G was made with
  ``--record``.
* clocks, runs C and E: the link strip's receive registers (``u_link_rx.rx_data_q``)
  stood 48 to 65 ps after the mean clock arrival at every corner, over the 37 ps
  that the port registers may differ. Run G takes that branch's clock gate two
  levels up the register tree (*Top clock tree and routing at full size*): TT and FF then pass,
  and at SS the branch stands 42.6 ps early. The placement's estimate had put it at
  -10.8 ps after the second step and +18.0 ps after the first, so one step is the
  next try.
* ir, run G: with the tile's report found, each tile counts with the 35.1 mW of
  its own run, the top's power rises from 151 to 432 mW, and the static drop
  reaches 2.72 % on VDD and 2.73 % on VSS at tile 1, against the top's 2 % share of
  the 3 % limit. The top's M7 straps over the tiles (0.544 um every 10.8 um, fed
  every 43.2 um) are too sparse for the tiles' current; denser or wider straps over
  the tiles are the next try.

Open items of 12-23
~~~~~~~~~~~~~~~~~~~

* placement, every run: ``check_placement gave no verdict``, with
  ``vector::_M_range_check: __n (which is 1190) >= this->size() (which is 523)`` in
  its log. OpenROAD's ``check_placement`` numbers the rows by height, and the
  top has no row across the height of a tile row, where the tiles and their
  channels (wiring only) take the whole width. The same call gave the same error on
  the placed DEF, and passed (``RESULT 0``) on a placement whose channels kept short
  rows; that placement did not route (run D). The layout tool's own
  ``check_placement -verbose`` passes in every stage of the flow.
* drc: not run to its end (above).
* lvs wells, runs E and G: ``1352 n-wells reach no tap``. The points given lie on
  each tile's middle (x = 68.067 um in the tile, 371.571 and 517.731 um in the top),
  and 1,352 is about one n-well for each pair of the eight tiles' 337 rows, so the
  check finds no tap for any n-well inside a tile. The tile's own run passes wells
  on the same GDS (``0 n-wells reach no tap``), and the tiles' tap cells are in
  their GDS; the top's own rows are not among the points given.
* slack: setup at SS (-25.6 ps, 37 ends, the ``nl_rx_data`` inputs) and two hold
  ends at FF (-1.5 ps), in both modes; the causes are in the route record.
* clocks and ir at SS: as above.
* electrical: in run E two pins at 339 ps of slew against 320 on the chain hop from
  tile 3 (none in run G), and in both four inputs (``cfg_addr[6]``, ``cfg_addr[7]``, ``cfg_wdata[1]``,
  ``cfg_wdata[5]``) that meet logic with no buffer: the port buffer that the global
  placement stage gave each of them is gone from the placed DEF on, taken out by
  the placement's repair.

Each of these items stands in ``signoff/pending`` with its figure and cause, beside
the rows of the project's own checks (routed timing, router markers and flat
timing). The top is not signed off.
