Runs
====

One row per run of the flow or of sign-off. Slack is the worst over the corners
that the stage loads, in ps; hold is with propagated clocks from the clock tree
on. Overflow is the global router's count of tracks over capacity at its end.
DRC is the router's marker count after detailed routing. Area is the area of the
logic, flop, buffer and tap cells (no fill or decap), with its share of the
12,386.8 um2 core; sign-off's own figure leaves the taps (44.4 um2) out.

===========  =======  ==================  ==========  ======  ======  ======  ========  =====  ================
date, time   level    stage reached       RTL         WNS     TNS     hold    overflow  DRC    area um2 (util)
===========  =======  ==================  ==========  ======  ======  ======  ========  =====  ================
12-23 22:58  tile     detailed route,     7cdb6a7     --      --      --      22        0      --
                      failed at fill
12-23 22:59  tile     routed, extracted   7cdb6a7     +11.3   0       +3.6    22        0      8,604.8 (69.5%)
12-23 23:07  tile     sign-off, whole     7cdb6a7     +13.5   0       +5.1    --        0      8,560.5
12-23 23:47  tile     routed, empty       72886b2     +11.3   0       +3.6    22        0      8,604.8 (69.5%)
                      build folder
12-24 00:13  tile     sign-off, whole     443f924     +13.5   0       +5.1    --        0      8,560.5
12-24 00:18  tile     routed, chains      443f924     +10.3   0       +5.3    47        0      8,275.7 (66.8%)
                      regrouped by leaf
12-24 00:35  tile     sign-off, whole     2a1f879     +12.4   0       +4.5    --        0      8,231.4
12-24 00:42  tile     routed, regrouped   2a1f879     +11.6   0       +5.3    41        0      8,402.0 (67.8%)
                      within 64 flops
12-24 01:07  tile     sign-off, whole     2a1f879     +13.1   0       +6.1    --        0      8,357.7
12-24 04:32  tile     sign-off, whole,    2a1f879     +13.1   0       +6.1    --        0      8,357.7
                      new views
12-24 07:44  tile     sign-off, whole,    2a1f879     +13.1   0       +6.1    --        0      8,357.7
                      d27608a's files
12-24 00:08  top      routed, extracted   443f924     -31.7   -753    +5.5    2,259     0      7,451 (63.4%)
12-24 00:17  top      routed, extracted   443f924     -55.5   -1,550  -2.3    524       2      --
12-24 00:27  top      routed, extracted   2a1f879     -35.6   -1,351  +0.9    1,097     10     7,526 (63.4%)
12-24 00:34  top      sign-off, whole,    2a1f879     -34.7   --      met     --        0      --
                      stopped in drc
12-24 00:41  top      global route,       2a1f879     --      --      --      --        --     --
                      failed
12-24 00:54  top      routed, extracted   2a1f879     -28.3   -876    -1.7    1,150     15     7,417 (63.4%)
12-24 01:12  top      sign-off, no drc    2a1f879     -22.4   --      -1.0    --        0      7,148
12-24 01:27  top      routed, extracted   2a1f879     -63.8   -1,759  +1.1    --        17     --
12-24 01:35  top      routed, extracted   2a1f879     -19.3   -295    -1.7    1,151     15     7,482 (63.4%)
12-24 01:37  top      sign-off, no drc    2a1f879     -25.6   --      -1.5    --        0      7,213
12-24 03:45  top      sign-off, drc only  2a1f879     --      --      --      --        0      --
                      on run G
12-24 03:37  top      ECO, run J          2a1f879     +5.3    0       +6.3    --        16     --
12-24 04:18  top      ECO, run M          2a1f879     +5.9    0       +5.0    --        16     (63.4%)
12-24 04:40  top      sign-off, no drc,   2a1f879     +4.3    --      +4.1    --        0      --
                      run M
12-24 05:15  top      ECO, run P          2a1f879     +5.6    0       +5.4    --        15     7,350 (63.4%)
12-24 06:03  top      ECO, run R (open-   2a1f879     +6.2    0       +4.7    --        0      --
                      pin tile abstract)
12-24 06:36  top      ECO, run S          2a1f879     +5.2    0       +6.5    --        17     --
12-24 06:45  top      ECO, run T (= P)    2a1f879     +5.6    0       +5.4    --        15     7,350 (63.4%)
12-24 06:40  top      sign-off, whole,    2a1f879     +3.7    --      +5.6    --        0      7,080.8
                      run P
12-24 07:49  top      sign-off, whole,    2a1f879     +3.7    --      +5.6    --        0      7,080.8
                      run T
12-24 09:13  tile     detailed route,     2a1f879     --      --      --      --        32     --
                      failed (pin access
                      run 2)
12-24 09:17  tile     routed, extracted   2a1f879     +9.6    0       +5.0    --        0      --
                      (pin access run 3)
12-24 09:43  tile     routed, extracted,  2a1f879     +9.6    0       +5.8    33        0      8,410.9 (67.9%)
                      pin access regions
12-24 10:09  tile     sign-off, whole,    2a1f879     +12.2   --      +4.7    --        0      8,366.5
                      pin access regions
12-24 09:17  top      global route,       2a1f879     -3.7    -15.0   +3.0    1,678     --     --
                      BASE (4 threads)
12-24 09:29  top      ECO, ROWS (rows     2a1f879     +5.6    0       +8.1    1,895     16     --
                      under blockages)
12-24 09:35  top      ECO, on the tile    2a1f879     +5.3    0       +7.0    --        0      (62.9%)
                      views of run 3
12-24 09:47  top      ECO, MERGED         2a1f879     +2.2    0       +5.6    --        15     --
12-24 09:48  top      ECO, run U          2a1f879     +1.2    0       +3.5    --        15     (63.3%)
12-24 09:58  top      sign-off subset,    2a1f879     -1.4    --      +3.3    --        --     --
                      run U
12-24 10:03  top      ECO, run V          2a1f879     +5.1    0       +3.5    --        15     (63.3%)
12-24 10:13  top      sign-off subset,    2a1f879     +2.0    --      +3.3    --        --     --
                      run V
12-24 10:22  top      ECO, run W          2a1f879     +6.0    0       +3.7    --        15     (63.3%)
12-24 10:25  top      global route,       2a1f879     -94.9   -5,370  -11.0   2,012     --     (63.1%)
                      NEWVIEWS, stopped
12-24 10:30  top      global route,       2a1f879     -26.0   -52.5   +7.7    --        --     --
                      MERGED2
12-24 10:31  top      sign-off subset,    2a1f879     +1.4    --      +0.3    --        --     --
                      run W
12-24 10:36  top      ECO, run X          2a1f879     +4.9    0       +3.7    --        15     --
12-24 10:52  top      sign-off subset,    2a1f879     +10.8   --      +0.3    --        --     --
                      run X
12-24 10:55  top      ECO, run Y          2a1f879     +6.4    0       +3.7    --        15     --
12-24 10:58  top      sign-off subset,    2a1f879     +8.8    --      +3.4    --        --     --
                      run Y
12-24 11:00  top      ECO failed,         2a1f879     --      --      --      --        1      --
                      MERGED2 (reroute
                      of the hold trim)
12-24 11:13  top      ECO, MERGED2 with   2a1f879     +5.3    0       +3.3    --        0      --
                      the committed ECO
12-24 12:49  top      ECO, run Z          2a1f879     +5.3    0       +3.3    1,774     0      7,162 (63.3%)
12-24 13:31  top      sign-off, whole,    2a1f879     +5.3    --      +4.0    --        0      6,892.8
                      run Z, OPEN (lvs)
12-24 14:13  tile     sign-off,           2a1f879     +12.2   --      +4.7    --        0      8,366.5
                      --release, PASS
12-24 15:41  top      ECO, run Z1 (the    2a1f879     +5.3    0       +3.3    --        0      7,162 (63.3%)
                      tile's tap cell),
                      release layout
12-24 15:46  top      sign-off, lvs       2a1f879     --      --      --      --        --     --
                      only, run Z1, 7 of
                      7 (wells passes)
12-24 16:11  tile     sign-off,           2a1f879     +12.2   --      +4.7    --        0      8,366.5
                      --release, PASS,
                      47425fa
12-24 17:11  top      sign-off,           2a1f879     +5.3    --      +4.0    --        0      6,892.8
                      --release, run Z1,
                      PASS, 47425fa
12-24 18:16  both     make signoff,       2a1f879     +12.2,  --      +4.7,   --        0      --
                      clean checkout of               +5.3            +4.0
                      47425fa, PASS both
12-24 23:52  top      detailed route,     2a1f879     --      --      --      --        0      --
                      run Z1's global
                      route, no limit, 4
                      cores (route a)
12-24 23:55  top      the same, 2 cores   2a1f879     --      --      --      --        0      --
                      (route b)
12-24 23:54  top      the same, limit     2a1f879     --      --      --      --        0      --
                      1,800 s, 2 cores
                      (route c)
12-24 23:33  top      placed, run 11A     2a1f879     -9.9    -29.7   --      --        --     --
12-24 23:40  top      placed, runs 11B1,  2a1f879     +13.6   0       --      --        --     --
                      11B2 and 11B4
12-24 23:44  top      global route, 11B4  2a1f879     -12.3   -40.2   +1.6    --        --     --
12-25 00:04  top      ECO failed, 11B4    2a1f879     --      --      --      --        --     --
                      (RCX-0577)
12-24 23:59  top      clock tree, 11C     2a1f879     -177.6  -11705  +1.3    --        --     --
12-25 00:04  top      clock tree, 11E     2a1f879     -153.4  -222    +5.2    --        --     --
12-25 00:16  top      ECO, run 11F        2a1f879     +5.7    0       +3.4    --        0      --
12-25 00:17  top      clock tree failed,  2a1f879     --      --      --      --        --     --
                      run 11G (CTS-0900)
12-25 00:26  top      placed, run 11F2    2a1f879     --      --      --      --        --     --
12-25 01:19  top      recovery ECO, run   2a1f879     +3.1    0       +6.6    --        0      (63.1%)
                      11H (release 1.1
                      layout)
12-25 01:16  top      sign-off subset,    2a1f879     +9.5    --      +4.8    --        --     --
                      run 11H
12-25 02:10  tile     sign-off,           2a1f879     +12.2   --      +4.7    --        0      8,366.5
                      --release, PASS,
                      a89bd68
12-25 03:14  top      sign-off,           2a1f879     +9.5    --      +4.8    --        0      6,518.8
                      --release, run
                      11H, FAIL (record)
12-25 03:41  top      sign-off, whole,    2a1f879     +9.3    --      +4.1    --        0      6,766.3
                      run 11Z2, PASS
12-25 04:03  both     make signoff,       2a1f879     +12.2,  --      +4.7,   --        0      --
                      clean checkout of               +9.5            +4.8
                      a89bd68, PASS both
12-25 04:34  top      sign-off,           2a1f879     +9.5    --      +4.8    --        0      6,518.8
                      --release, run
                      11H, PASS, a89bd68
12-25 05:39  top      detailed route      2a1f879     --      --      --      1,855     7-20   --
                      stopped, run 11J
12-25 05:49  top      recovery ECO        2a1f879     --      --      --      --        62     --
                      stopped, run 11K
                      first try
12-25 05:53  top      recovery ECO, run   2a1f879     +3.0    0       +6.6    --        0      (63.1%)
                      11K (release 1.1
                      layout)
12-25 06:07  top      sign-off subset,    2a1f879     +10.5   --      +5.0    --        0      --
                      run 11K
12-25 06:31  top      recovery ECO, run   2a1f879     +3.4    0       +6.8    --        0      --
                      11L
12-25 06:40  tile     sign-off,           2a1f879     +12.2   --      +4.7    --        0      8,366.5
                      --release, PASS,
                      b6802e6
12-25 07:53  top      sign-off,           2a1f879     +10.5   --      +5.0    --        0      6,524.8
                      --release, run
                      11K, PASS, b6802e6
12-25 08:12  both     make signoff,       2a1f879     +12.2,  --      +4.7,   --        0      --
                      clean checkout of               +10.5           +5.0
                      b6802e6, PASS both
12-25 12:11  tile     sign-off subset,    2a1f879     +4.6    --      +1.8    --        --     --
                      run 12A (spares)
12-25 13:18  tile     sign-off, whole,    2a1f879     +11.6   --      +6.1    --        0      8,622.8
                      run 12E, FAIL
                      (record)
12-25 14:21  tile     sign-off, whole,    2a1f879     +12.8   --      +5.6    --        0      8,491.7
                      run 12J, PASS
12-25 15:41  tile     sign-off,           2a1f879     +13.8   --      +4.8    --        0      8,440.7
                      --release, run
                      12M, PASS, 9b94f7e
12-25 16:24  top      routed, run 12P     2a1f879     -120.9  -533    +3.9    --        0      --
                      (spares), stopped
                      in its ECO
12-25 17:40  top      global route, run   2a1f879     -11.3   -35.6   +5.8    1,236     --     --
                      12Q (no spares)
12-25 17:45  top      global route, run   2a1f879     -34.2   -93.0   +7.0    1,333     --     --
                      12R (keep-out)
12-25 17:57  top      final, run 12S      2a1f879     +9.4    0       +6.7    1,278     0      --
12-25 18:10  top      sign-off subset,    2a1f879     +6.0    --      +2.6    --        --     --
                      run 12S, FAIL
                      (clock slew)
12-25 19:22  top      final, run 12X      2a1f879     +7.5    0       +5.3    1,455     0      --
12-25 20:14  top      sign-off subset,    2a1f879     +3.5    --      +0.8    --        --     --
                      run 12XR, FAIL
                      (clock slew),
                      5fb3f11
12-25 20:26  top      routed, run 12XH,   2a1f879     -69.9   -297.0  +6.3    1,451     0      --
                      stopped in its ECO
12-25 21:15  top      routed, run 12XT    2a1f879     -75.0   -580.7  +4.7    1,507     0      --
                      (spare tree)
12-25 21:38  top      sign-off subset     2a1f879     --      --      --      --        --     --
                      (clocks only), run
                      12XT, PASS
12-25 22:00  top      sign-off, whole,    2a1f879     +3.5    --      +0.8    --        0      6,501.2
                      run 12XR, FAIL
                      (clocks, record),
                      5fb3f11
12-25 22:38  top      final, run 13A      2a1f879     +12.2   0       +6.6    545       0      --
                      (no spares),
                      levels FAIL
12-25 22:40  top      final, run 13B      2a1f879     +12.1   0       +5.7    758       0      --
12-25 22:48  top      sign-off subset,    2a1f879     +8.7    --      +3.0    --        --     --
                      run 13B, PASS
12-25 22:50  top      final, run 13C      2a1f879     +12.6   0       +6.7    755       0      --
12-25 22:50  top      recovery, run 13D,  2a1f879     --      --      --      784       --     --
                      stopped
12-25 22:56  top      final, run 13E      2a1f879     +12.6   0       +6.7    755       0      6,811
                      (63.1%), 60b9873
12-25 22:59  top      sign-off subset,    2a1f879     +14.3   --      +4.6    --        --     --
                      run 13C, PASS
12-25 23:05  top      sign-off subset,    2a1f879     +14.3   --      +4.6    --        --     --
                      run 13E, PASS
12-25 23:04  top      final, run 13F      2a1f879     +1.5    0       +6.7    598       0      --
12-25 23:13  top      sign-off subset     2a1f879     --      --      --      --        --     --
                      (clocks only), run
                      13F, PASS
12-26 00:15  top      sign-off, whole,    2a1f879     +14.3   --      +4.6    --        --     --
                      run 13E, stopped
                      (electrical FAIL)
12-26 00:20  top      final, run 13G,     2a1f879     +12.1   0       +6.6    755       0      6,801
                      9ad5170                                                                  (63.1%)
12-26 00:29  top      sign-off subset,    2a1f879     +10.4   --      +4.2    --        --     --
                      run 13G, PASS
12-26 01:23  top      sign-off, whole,    2a1f879     +10.4   --      +4.2    --        0      6,532.5
                      run 13G, FAIL
                      (levels: no tile
                      report given)
12-26 01:59  top      sign-off, whole,    2a1f879     +10.4   --      +4.2    --        0      6,532.5
                      --record, run 13G,
                      PASS
12-26 02:11  top      sign-off, whole,    2a1f879     +8.1    --      +4.2    --        0      6,532.5
                      ECO of run 13G,
                      PASS
12-26 02:32  tile     sign-off,           2a1f879     +13.8   --      +4.8    --        0      8,440.7
                      --release, run
                      12M, PASS, 2e12f4c
12-26 02:39  top      sign-off,           2a1f879     +10.4   --      +4.2    --        0      6,532.5
                      --release, run
                      13G, PASS, 2e12f4c
12-26 04:06  both     ``make signoff``,   2a1f879     +10.4   --      +4.2    --        0      6,532.5
                      clean checkout of
                      2e12f4c, PASS
                      (tile 29, top 31)
12-26 12:43  tile     final, run 14A,     0271c45     +12.8   0       +5.4    --        0      9,588.9
                      first build                                                              (77.4%)
12-26 12:56  tile     final, run 14A      449d8cb     +12.8   0       +5.6    --        0      9,577.5
                                                                                               (77.3%)
12-26 13:22  tile     sign-off subset     449d8cb     +14.6   --      +5.4    --        --     9,533.1
                      (timing, layout,
                      logic), run 14A,
                      PASS
12-26 13:23  top      final, run 14B      449d8cb     +9.4    0       +6.6    --        0      --
12-26 14:05  tile     sign-off, whole,    449d8cb     +14.6   --      +5.4    --        0      9,533.1
                      --record, run 14A,
                      PASS
12-26 14:11  top      sign-off subset     449d8cb     -2.4    --      --      --        --     --
                      (crossings and
                      slack), run 14B,
                      FAIL
12-26 14:23  top      final, run 14C      54b4385     +7.5    0       +6.6    822       0      6,681
                                                                                               (63.0%)
12-26 14:34  top      sign-off subset     54b4385     +10.0   --      +3.9    --        --     --
                      (slack, clocks,
                      electrical), run
                      14C, PASS
12-26 14:58  tile     sign-off, whole,    54b4385     +14.6   --      +5.4    --        0      9,533.1
                      --record, run 14A,
                      PASS
12-26 15:10  top      sign-off, whole,    54b4385     +10.0   --      +3.9    --        --     --
                      run 14C, stopped
                      (design FAIL: 13
                      bench runs)
12-26 15:46  tile     sign-off, whole,    54b4385,    +14.6   --      +5.4    --        0      9,533.1
                      --record, run 14A,  bench of
                      PASS                f6bdcd5
12-26 15:54  top      sign-off, whole,    54b4385,    +10.0   --      +3.9    --        0      6,412.3
                      --record, run 14C,  bench of
                      PASS                f6bdcd5
12-26 16:05  both     flat timing, run    54b4385     +9.9    --      +4.0    --        --     --
                      14C on 14A
===========  =======  ==================  ==========  ======  ======  ======  ========  =====  ================

Notes on the rows:

* Rows from 12-25 12:11 on: the runs of release 1.2, described in *Release
  1.2 runs of 12-25* and named there 12A to 12XT and 13A to 13F; times are
  those at which each run ended. Runs 13A to 13D and 13F, the third attempt
  at the top, were built in scratch clones; runs 13E and 13G are the
  project's builds of commits 60b9873 and 9ad5170, and their final rows'
  area is the top's cells and taps with the core's utilization. The sign-off
  subset rows of the third attempt are ``--only slack,clocks`` (run 13G's
  also electrical); the ECO row is the top's qualification change on run 13G
  (``signoff/pfe_top_eco.toml``). The sign-off subset rows are ``--only slack,clocks`` but for
  run 12XT's, which is ``--only clocks``. The top's
  rows from 17:40 on are the second attempt, built in scratch clones; run
  12XR is the flow of commit 5fb3f11, and the overflow of the final rows is
  that of their global route stage.
* Rows from 12-24 23:33 on: the runs of release 1.1, described in *Release
  1.1 runs of 12-25* and named there 11A to 11L and 11Z1 to 11Z3 (route a to
  c: release 1.0's global route routed again); times are those at which each
  run ended. A placed row gives the placed report's slack.
* 15:41 to 18:16: the times are those at which each run ended; the runs are
  described in *Release 1.0 runs of 12-24*.
* 22:58: fillers failed with ``DPL-0050 No fillers found for RVTN``. The rows
  hold RVT tap cells, and the filler placer fills each gap with fillers of its
  neighbours' threshold flavour; the fix was to offer fillers of all three
  flavours. Routing itself had ended with no marker.
* 23:07: sign-off's cell area excludes the tap cells; its verdict and failing
  items are in *Tile sign-off*.
* 23:47: ``make ci-tile`` from an empty build folder, 3 min 0 s. The RTL change of
  72886b2 (the match stage) synthesizes to the same netlist as 7cdb6a7, and the
  flow gave a DEF identical to the 22:59 run's.
* 00:13 (started 23:54): FAIL on gatesim alone, from an assertion of the top's
  RTL; 00:35: PASS; 01:07: PASS. Sign-off times with its own extraction, so its
  slack differs a little from the flow's.
* From 00:18 the clock tree and global routing repairs aim 10 ps beyond zero
  setup slack, and the clock tree stage regroups the scan chains by leaf clock
  net (*Tile back end: scan chains, clock tree and routing*). The tile's RTL files are the same from
  7cdb6a7 to 2a1f879 for synthesis: every run has the same 41,743-cell netlist.
* Top rows: slack of the routed top at SS and FF on its extracted parasitics, with
  the tiles by their Liberty views; overflow is the global router's count over its
  adjusted capacity; DRC is the router's own check after fill; area is the top's
  cells and taps, with the utilization of the whole core (tiles and SRAMs
  included). The runs and their changes are in *Top clock tree and routing at full size*. The
  00:41 run kept rows in the tile channels and stopped in global routing
  (GRT-0116). The markers of the routed runs from 00:27 on all lie at tile pins,
  under obstructions of the tile's abstract; sign-off's routing check found none.
  The 00:34 whole sign-off judged the 00:27 layout and was stopped after 40
  minutes, when its drc check had done 41 of 614 windows. The 01:12 and 01:37
  sign-off rows judge the 00:54 and 01:35 layouts with every check but drc,
  mutants and coverage (*Top sign-off runs*); their area is sign-off's
  cell area.
* Runs of 12-24 (*Top clock tree and routing at full size*, "Runs of 12-24"):
  slack is after the ECO stage on the extracted layout. Run P was built on the
  signed-off tile's merged abstract, and run T rebuilt it from synthesis with
  the committed scripts, identical to the byte (final.def 946ac490). Run R used
  the open-pin abstract and its sign-off routing check failed (2,014
  end-of-line markers); run S, run R's clock-tree scripts on the merged
  abstract, missed the SLVT limit (30.4%). The whole sign-off rows end at the
  time given; their DRC is sign-off's drc check (on 396 of 1,980 windows).
* Runs of 12-24 from 09:13 (*Closure runs of 12-24*): the tile rows from
  09:43 are the tile with pin access regions, built by the committed flow.
  The top rows named BASE to MERGED2 and U to Y were made at 4 threads in
  scratch folders, from copies of the scripts of their step. BASE, ROWS, MERGED and U to Y used
  run T's tile views, NEWVIEWS and MERGED2 the tile views of 09:46, and the
  09:35 row those of the tile's pin access run 3. A sign-off
  subset row gives the slack of ``--only slack,clocks,electrical``. Run Z is
  the top's release layout, built by the committed flow at 4 threads
  (*Closure runs of 12-24*, "Final top run"); its whole sign-off row follows.
* Runs of 12-26 (*Runs of 12-26*): the tile with 16 candidate slots (run
  14A) and the top on its views (runs 14B and 14C). The final rows give the
  flow's own report on its extracted wires; the top's area is that of its own
  cells and taps, with the utilization of the core as the plan defines it.
  The top's overflow is the global route's after its repair. The sign-off
  subset rows of the top ran with the tile's views, without a tile report.
