Runs of 12-26
=============

These runs lay out both levels again after five mends: two in the link
receiver's class 1 credits, 16 candidate slots for the rate of a normal step,
``scan_en`` timed in the shift mode, and the top's floorplan check in CI. The
tile's RTL changes only in its slot count, and its outline, pins, pin order and
ports stay those of release 1.1; the top's outline, pins and ports stay those of
release 1.0. Times are UTC; the tile runs at 6 threads and the top at 4, as
committed. The runs are named 14A (the tile) and 14B and 14C (the top).

The bench runs
--------------

Each fault got a bench run that fails on the RTL of commit 0264c6b, before the
mends, and passes after them (*pfe_top testbench*, "Runs" and "Chain rate").

=======================  ======================================  ======================================
run                      RTL of 0264c6b                          RTL of 54b4385
=======================  ======================================  ======================================
credits, reserved flits  BENCH FAIL: a force that moves in the   BENCH PASS: two credits each time,
(first built as          cycle in which a reserved flit is       and the peer holds 8 after streams
credits_drop)            dropped returns one credit for the two  with 31 and 27 reserved flits
                         entries, and the peer holds 7 from
                         then on; a stream of 200 forces with
                         31 reserved flits left it with 2 of 8
credits, link reset      BENCH FAIL: a ninth class 1 credit      BENCH PASS: no credit after that
(first built as          after a force that waited in the        move, one for the two moves of the
credits_link)            ``ie_out`` register across the link     force that waited and the one
                         reset moves; the same when it moves in  behind it, 8 at link-up in every
                         the last cycle with the link down       case
rate_normal              BENCH FAIL: CAND_CYCLES 5,270 (4.579 a  BENCH PASS: 4,636 (4.028) and 4,648
                         candidate, STALL_CYCLES 634) over the   (4.038), no stall; the same with
                         whole space, 6,180 (5.369, 1,532) in a  one force pipeline
                         cube of 20,000 units
=======================  ======================================  ======================================

The two credit runs became one, credits (commit f6bdcd5), because the top's
sign-off takes at most 12 bench runs: the first whole sign-off of run 14C
failed its design check on 13 (``bench/runs: 13 runs (at most 12)``).

Cubes of 40,000 and 28,000 units gave 5.045 and 5.240 cycles a candidate before
the mend and 4.034 and 4.031 after it, in a first build of the run; they were
left out of the committed run for its length. The workload run reads 15.222
pairs per cycle before and after.

The first mend of the ninth credit (commit 0271c45) had the engine port mark a
force taken into its output register while the link was up. That carried
``link_up`` from the link receiver on the north edge to the engine port's
registers on the south edge, and the top's run 14B, below, missed setup on it.
The receiver now keeps the mark itself (commit 54b4385): a flag for the last
force taken and one for the force before it, since a move is reported a cycle
after it happens, when the next force may already have been taken. A copy of
the receiver that judged each reported move by the last force alone passed
every bench run; credits_link then got the case of a second force waiting
behind the first (commit 39e7d27), which fails that copy (the peer holds 9
class 1 credits at cycle 256).

The tile, run 14A
-----------------

Synthesis with 16 slots gave 45,323 cells and 7,643.4 um2, against 41,743
cells and 6,879.9 um2 with 8 (12,960 registers against 11,115). In the same
outline, 136.134 x 90.990 um, the tile's cells fill 71.4% of the core at the
placed stage and 77.3% once routed, over the project's report window of 75%;
the row stands in the pending list (``pfe_tile_final_utilization``). The flow's
stages met timing all the way: setup +30.3 ps placed, +3.9 ps after the clock
tree, +9.2 ps after global route, +12.5 ps routed and +12.8 ps after the
ECO, with hold +5.6 ps. Final DEF md5 ad67e05f, GDS 5aae8d33.

The flow's hold repair now sees ``scan_en``'s early arrival as the shift mode
times it (0 ps from the registers' mean clock arrival, where the flow had 148
ps before; the first build of the run, with 148 ps, ended at +12.8 ps of setup
and +5.4 ps of hold). The tile's views carry
``scan_en``'s arcs, which the top's shift mode times (a hold arc of 137 to 183
ps at SS).

``report_checks -from [get_ports scan_en]`` in openroad, on sign-off's
database, extracted parasitics and Liberty of the shift mode, with the shift
SDC: setup +7,506.8 ps at SS (to ``g_pipe[1].u_force_pipe.s14_tag_n[7]``, 2 ns
of input delay and 381 ps through seven buffers), hold +37.4 ps at SS and +20.6
ps at FF (to ``g_pipe[0].u_force_pipe.s4_tag_n[6]``). With the case analysis
of the shift SDC before, the same command found no path.

=====================  ============================  ==========================
figure                 release 1.2 (run 12M)         run 14A
=====================  ============================  ==========================
synthesized cells      41,743                        45,323
placed / routed util.  64.1% / 67.9% (release 1.0)   71.4% / 77.3%
setup at SS            +13.8 ps                      +14.6 ps
hold at FF             +4.8 ps                       +5.4 ps
shift setup at SS      +7,741.0 ps                   +7,506.8 ps (scan_en)
port register skew     11.4 ps                       17.2 ps
power at TT            35.71 mW                      36.63 mW
IR drop                0.97%                         0.88%
spares                 57 clusters, 1.15%            63 clusters, 1.20%
=====================  ============================  ==========================

The top, run 14B
----------------

Built on run 14A's views with the RTL of 449d8cb, the top's flow ended at
+9.4 ps of setup and +6.6 ps of hold on its own extraction. Sign-off's
``--only crossings,slack,constrained,exceptions,sdc`` passed the crossings,
now in the shift mode too (10 of 10), and failed setup at SS by 2.4 ps:

::

    fail setup/func/SS: -0.002402 ns (at least 0), u_link_rx.peer_up_q$_SDFF_PP0_/QN
    to u_link_tx.credits[1]$_SDFF_PP0_/D; 1 of 21795 endpoints miss

The path held 680 ps of data, most of it buffers on ``peer_up_q``'s net, which
now also reached ``u_ie_port.out_owes_credit`` at y = 2.2 um from
``peer_up_q`` at y = 322.1 um. The flow's extraction read the same path at
+14.6 ps. The mend moved into the receiver (commit 54b4385, above).

The top, run 14C
----------------

Built on run 14A's views with the RTL of 54b4385, the flow met timing from the
clock tree on: setup +1.2 ps after the clock tree (run 14B: -35.8 ps), -0.2 ps
after global route (-27.8 ps), -19.6 ps routed, +3.2 ps after the ECO and
+7.5 ps in the final report (run 14B: +9.4 ps), with hold +6.6 ps. The global
route's overflow after its repair was 822 tracks. Final DEF md5 c3187b40, GDS
b85fd415. The top's floorplan check, now with the orientations and keep-outs,
passed at the placed and the final stage:

::

    tile orientation: 4 of 4 tiles in the upper row R0, 4 of 4 in the lower row R180
    SRAM orientation: 16 SRAMs, 8 facing pairs in 2 rows with channels of 20.000 to 20.000 um,
      8 west ones MY, 8 east ones R0
    keep-outs: halo 2.000 um beside and 1.080 um above and below each of 24 macros; 6156 rows
      clear of the halos, 16 inside under hard blockages, 0 inside and open to cells

Sign-off's ``--only slack,clocks,electrical`` passed (setup +10.0 ps, hold +3.9
ps). The first whole run (14:55 to 15:10) failed its design check on the bench's
13 runs (at most 12) and was stopped; the credit runs became one. The whole
run with ``--record`` (12-26 15:10-15:54, with the tile's report of its whole
run on 54b4385): SIGNOFF PASS pfe_top, 30 passed. The tile's last whole run
(15:10-15:41, on the same RTL and bench) and the top's end:

::

    PASS  slack        36 of 36 items passed, 146 s
    PASS  clocks       16 of 16 items passed, 683 s
    SIGNOFF PASS pfe_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS pfe_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

``report_checks -from [get_ports scan_en]`` on sign-off's shift-mode
databases: setup +6,237.3 ps at SS (into the merge's FIFO flops; 1.6 ns of
the top's ``scan_en`` tree after 2 ns of input delay), hold +74.7 ps at SS and
+42.0 ps at FF (``u_feeder.issue_kind_q[0]``); into the tiles' ``scan_en``
pins through their views, at least +6,575.3 ps of setup at SS and +140.0 ps of
hold at FF.

=====================  ============================  ==========================
figure                 release 1.2 (run 13G)         run 14C
=====================  ============================  ==========================
setup at SS            +10.4 ps                      +10.0 ps
hold at FF             +4.2 ps                       +3.9 ps
flat, SS / FF          +10.5 / +4.3 ps               +9.9 / +4.0 ps
shift setup at SS      +70.5 ps                      +114.2 ps
port register skew     18.3 ps                       36.8 ps (limit 37.0)
clock pin slew, TT     31.2 ps                       36.1 ps
power at TT            436.65 mW                     443.70 mW
IR drop                1.53%                         1.58%
cells                  35,199 (1,066 spares)         33,862 (975 spares)
SLVT                   1.7%                          3.0%
spares                 82 clusters, 2.09%, 34.5 um   75 clusters, 1.94%, 37.2 um
=====================  ============================  ==========================

The port register skew is 0.2 ps inside its limit: the engine port's output
registers are clocked late, ``ie_out_valid`` at 548.0 ps against the mean of
511.2 ps at SS (the flow's own report: +33.9 ps). In run 14B the ports spread
the other way (the flow read -29.0 ps at ``ie_in_ready``). No other balance
of the port registers was tried in these runs.

After the whole runs, on the same layouts (12-26 15:41-16:07): flat timing of
the top with its eight tiles +9.9 ps of setup at SS and +4.0 ps of hold at FF,
its port slacks within 0.12 ps of sign-off's; the views read back, 6 of 6 at
each level; the four-state reset checks, the tile's 3 runs and the top's 16,
with the cut and short-reset cases failing as they must; the scan flushes of
both levels (the top's nine chains of 14,194 to 14,354 and 82 flops, the
tile's eight), 0 errors; and the full-stores run, BENCH PASS at cycle 65,002
(CYCLES 61,129, CAND_CYCLES 55,635, STALL_CYCLES 4,031; 78,529 cycles with 8
slots). Its halo beads all pair with the same 16 home beads, which keeps one
tile's pipelines busy, so it stalls where a normal step does not.

Not run: ``signoff run --release`` (the layout is not a release) and
``make signoff`` from a clean checkout. The CI run of a clean clone of
f6bdcd5 with an empty HOME (``.ci/run``, 12-26 15:49-16:19, beside the
sign-off runs) ended ``ci: 10 passed, 0 failed in 1826 s`` and rebuilt both
final DEFs byte for byte (tile ad67e05f, top c3187b40); its placed report of
the top met its goal as this build's did (+125.3 ps against -37.0 ps), so the
pending row of that report, written for release 1.2's runs, is gone. The CI
run of a clean clone of 992ae4a, which holds these records (12-26
16:20-16:50, the machine otherwise idle), ended ``ci: 10 passed, 0 failed in
1794 s``, with the same final DEFs.
