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
===========  =======  ==================  ==========  ======  ======  ======  ========  =====  ================

Notes on the rows:

* 22:58: fillers failed with ``DPL-0050 No fillers found for RVTN``. The rows
  hold RVT tap cells, and the filler placer fills each gap with fillers of its
  neighbours' threshold flavour; the fix was to offer fillers of all three
  flavours. Routing itself had ended with no marker.
* 23:07: sign-off's cell area excludes the tap cells; its verdict and failing
  items are in ``runs/pfe_tile_signoff.rst``.
* 23:47: ``make ci-tile`` from an empty build folder, 3 min 0 s. The RTL change of
  72886b2 (the match stage) synthesizes to the same netlist as 7cdb6a7, and the
  flow gave a DEF identical to the 22:59 run's.
* 00:13 (started 23:54): FAIL on gatesim alone, from an assertion of the top's
  RTL; 00:35: PASS; 01:07: PASS. Sign-off times with its own extraction, so its
  slack differs a little from the flow's.
* From 00:18 the clock tree and global routing repairs aim 10 ps beyond zero
  setup slack, and the clock tree stage regroups the scan chains by leaf clock
  net (``runs/pfe_tile_routing.rst``). The tile's RTL files are the same from
  7cdb6a7 to 2a1f879 for synthesis: every run has the same 41,743-cell netlist.
