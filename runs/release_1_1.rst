Release 1.1 runs of 12-25
=========================

Release 1.1 is a new implementation of the top from its placement on, with the
same RTL (2a1f879), constraints, tile layout and views (tile final DEF md5
16e8127c), outline, pins and pin order as release 1.0 (commit 47425fa). Times
are UTC, all runs at 4 threads. The runs of this record are named 11A to 11L,
apart from the runs of earlier records. Release 1.0's top is run Z1 (final DEF md5
e1c660ec).

Release 1.1 is commit b6802e6, whose top is run 11K (final DEF md5 848b1c9b):
the layout of run 11H, the first build of release 1.1 (commit a89bd68, final
DEF 0b17ad9c, signed off on 12-25 with a static drop of 1.90%), with the power
grid's missing rail vias added in the recovery stage and the scan enable's tree
kept there ("The static drop and the rail vias"). Both builds' runs are below.

The top's layout on another machine
-----------------------------------

``make signoff`` from a clean clone of 28f82c8 on another machine of the same
kind gave the tile byte for byte but another top (final DEF md5 2b445bae), whose
figures equal run Z1's up to global route and part from there: its detailed
route took 1,410 s against 1,027 s here.

Cause
~~~~~

The detailed route ran with ``-droute_time_limit 1800``, and the layout tool
stops routing late and slow nets again in the last quarter of that limit
(``help detailed_route``), that is from 1,350 s on. A route that takes longer
than that, on a slower or busier machine, ends in other wires. The timing ECO
passed the same limit to its repair rounds, where it holds for all their routes
together. No other step of the top's flow takes a time limit or reads the wall
clock; thread counts are fixed (4 threads) and cores pinned.

Runs
~~~~

Release 1.0's global route database (run Z1) routed again with the committed
route script, once with the limit and twice without it (route runs a, b and
c), and the timing ECO on the result (12-24 23:42 to 12-25 00:15):

=======================  ============  ===========  ================
run                      limit         cores        routed DEF md5
=======================  ============  ===========  ================
run Z1 (release 1.0)     1,800 s       4, 1,027 s   38cd5b8c
a                        none          4, 1,393 s   38cd5b8c
b                        none          2, 1,548 s   38cd5b8c
c                        1,800 s       2, 1,496 s   de9d3901
=======================  ============  ===========  ================

Run a was slower than run Z1 because the machine was busy. The timing ECO
without the limit on run b's database (2 cores, 152 s) and, with the marker
mending of the next section, on run a's (4 cores) gave final DEF e1c660ec,
run Z1's, both times.

Fix
~~~

The top's detailed route, its mending passes and the timing ECO run without a
time limit (commit 94670cb). The tile's route keeps its limit of 1,800 s: it
routes in a few minutes, far from the last quarter, and its layout came out
byte for byte on the other machine. With the released pins (next section), the
flow gives run Z1's global and placed DEFs (02aac9dc, cafbfd04) from release
1.0's placement settings.

The released pins and the frozen check
--------------------------------------

Release 1.0 placed the top's pins twice: the floorplan puts each group on its
stretch of an edge, and after the first global placement each pin moves beside
the register that it serves. Its floorplan database therefore does not hold the
released pins: sign-off's frozen check of run Z1 against release 1.0's
floorplan fails pins (577 changes) and pin order (536), and passes against its
global placement (4 of 4 items). Release 1.1 places the top differently, so its
pins would move with its registers. The flow keeps them instead:

- ``make placement-release-1.0`` unpacks commit 47425fa into
  ``build/release-1.0/source`` and builds it there with its own makefiles to its
  global placement (22 s). Its global DEF equals run Z1's (02aac9dc).
- ``flow/scripts/pin_list.py`` writes the 622 signal pins of that DEF as
  ``place_pin`` commands, committed as ``flow/pfe_top/released_pins.tcl``;
  ``make check-pins-top`` fails when the committed list and release 1.0 differ
  (seen to fail on a changed pin), and ``make signoff`` runs it.
- The global placement script places the released pins where release 1.0 ran
  its pin placement again.
- Sign-off's frozen check (``[frozen]`` in signoff/pfe_top.toml: pins,
  pin order, outline, ports) starts from release 1.0's global DEF.

Cause report of the setup repair
--------------------------------

``make cause-top`` (flow/scripts/repair_cause.tcl and repair_cause.py) assigns
every setup-repair cell of a layout to its net and bounds each net's repeaters
from its slack and slew limit; *Setup repair by net* (runs/pfe_top_repair_cause.rst)
has the method and the excerpt. On run Z1 it finds 14,109 setup-repair cells
on 4,714 nets against a bound of 746: 4,023 of those nets, holding 10,848 of
the cells, need no repeater at all at their slack and slew limit, and 7,685
cells sit on nets of 200 to 400 um. The largest class is the link logic's
nets into the engine port's strip (987 nets, 4,088 cells, bound 171). The
repair came from the timing-driven global placement, which buffers while the
cells are still spreading, on one average wire value for every layer (32
ohm/um), where the long nets of the band run on M6 and M7 at 12 ohm/um.

Placement runs
--------------

Each run starts from release 1.0's floorplan (equal to run Z1's, md5 949a7d84)
and is judged at placement, after the clock tree and at global route before any
is routed. Cells are the top's cells without taps, fill, tiles and SRAMs; slack
is the flow's at its stage (setup WNS / TNS / hold WNS, ps). Worktrees of the
repository at 94670cb with the change named, builds under /var/cache.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - run
     - change against release 1.0's flow
     - result
   * - Z1
     - release 1.0
     - placed 35,241 cells, 9.3 % SLVT, +15.2 ps; after the tree -68.1, repaired
       +1.5 / 0 / +4.1 (hold at GR stage +7.7 after its repair); global route
       -26.0 / -52.5 / +7.7, 39,418 cells, 12.9 % SLVT.
   * - 11A
     - the placement's timing repair not kept (``-keep_resize_below_overflow 0``)
     - placed 34,942 cells, 12.2 % SLVT, -9.9 / -29.7: the electrical repair put
       8,003 buffers on 3,322 nets and the timing repair 6,083. Not carried on.
   * - 11B1
     - 11A, and the extraction rules for estimates before ``set_wire_rc -clock``
     - the same as A to the byte: the clock setting ends the rules (EST-0324).
   * - 11B2
     - 11A, and the extraction rules for estimates in every stage
     - placed 31,607 cells, 5.5 % SLVT, +13.6; the tree's latest register at
       838.8 ps (692.3 in Z1), after the tree -216.5, repaired -129.6 / -27,175,
       hold repair stopped at its buffer limit (RSZ-0508); global route -61.1 /
       -1,927 / +8.1. Dropped.
   * - 11B4
     - 11A, and the extraction rules in the placement stages only
     - placed 31,607, 5.5 %, +13.6; repaired tree -77.2 / -752 / +5.3; global
       route -12.3 / -40.2 / +1.6, 35,992 cells, 10.4 % SLVT; routed -18.3 /
       -188.7 / -0.4; the timing ECO stopped in extraction (RCX-0577) after its
       repair rounds left shorts (DRT-9910), which led to the ECO's marker
       mending (commit 99771c1). Its pins differ from release 1.0's (579 of 624),
       so it cannot be released.
   * - 11C
     - 11B4, the released pins from the floorplan on, one global placement
     - placed 28,084, 2.6 %, +121.2; after the tree -570.8, repaired -177.6 /
       -11,705: the port registers stood away from their released pins (388 ps
       from nl_up's register to its pin), which the placement, timed with ideal
       clocks at +121 ps, did not pull together.
   * - 11E
     - 11B4, the released pins after the first global placement
     - placed 27,670, 2.5 %, +116.5; repaired tree -153.4 / -222 / +5.2 with
       16.3 % SLVT (5,599 cells). Dropped: slack lost at the tree came back as
       SLVT.
   * - 11F
     - release 1.0's global placement with the released pins; its 10,734
       placement buffers taken out before the electrical repair; the
       extraction rules in the placement stages
     - placed 31,692, 2.1 %, +77.6; after the tree -173.4, repaired +0.7 / 0 /
       +4.1; global route -6.5 / -26.2 / +6.9, 37,580 cells, 16.4 % SLVT;
       detailed route 303 s (Z1: 1,027 s), routed -12.6 / -27.3 / +0.4; timing
       ECO +5.7 / 0 / +3.4, 0 router markers, 37,582 cells. Taken for release
       1.1 (run 11H), with the recovery ECO after it.
   * - 11G
     - 11F, and the extraction rules in every stage
     - the tree builder stopped (CTS-0900, the tree does not reach its root).
   * - 11F2
     - 11F, with ``repair_design -max_wire_length 1000``
     - 9,156 buffers on 4,070 nets (F: 7,180 on 2,953), placed 29,959 cells,
       9.8 % SLVT. Dropped.

The timing ECO aimed at sign-off
--------------------------------

Run 11F's layout after the recovery ECO (run 11H, first build, 00:38) read at
sign-off (``--only slack,clocks,electrical``) setup +5.15 ps at SS on the link
inputs ``nl_rx_data[107]`` and ``[114]``, hold +3.48 ps at FF at a register of
the link's halo buffer, and one pin over its slew limit (``_30239_/C1``,
328.6 ps), each short of release 1.0's figure. The flow's own extraction reads
up to 6.8 ps more setup slack than sign-off's on the link inputs and did not
see the slew. The timing ECO therefore takes the link inputs' budget 12 ps
later, repairs hold to 5 ps, and holds slew to 304 ps (the libraries' 320 ps
less 5%), in its session only: the constraints and sign-off's limits are
unchanged. ``_30239_/C1``, an engine-port gate in the south strip driven from
the band, stayed over the limit behind a BUFx16f with a buffer halfway, since
its wire runs round the tiles on the lower layers and the halfway point lies in
a tile; the ECO now routes such a net again on M6 and M7 over the tiles'
corridors, after which the flow read 0 pins over a limit. Run 11H rebuilt so
(01:00 to 01:16): sign-off's subset passed slack (36 of 36; setup +9.5 ps
SS, hold +4.8 ps FF), clocks (16 of 16; port register skew 15.1 ps) and
electrical (13 of 13).

The recovery ECO
----------------

``flow/pfe_top/recover.tcl`` (``make recover-top``) works on the timing ECO's
database, on its extraction at both corners: hold buffers whose ends all keep
the hold margin without them, and setup-repair buffers whose driver, as it is
or up to two sizes larger, keeps every end at its margin, come out; the changed
nets are routed again, with the marker check and mending before extraction and
an error on any marker left; ends that the new wires left under their margin
have the changes on their paths undone; then SLVT cells go back to LVT one by
one, largest slack first, where every path through the cell keeps the setup
margin. Port buffers, clock cells, the SLVT flops and cells near the global
route's congestion markers keep what they are. The margins are sign-off's bars
plus the largest gap between the flow's extraction and sign-off's measured by
endpoint on run Z1: setup 12.1 ps, hold 6.6 ps at scan inputs and 12.2 ps
elsewhere.

Run MERGED2's failure (12-24 11:00) had this cause: its trim's incremental
global route left an overflow (GRT-0752, 1,659 nets; GRT-9010), so nets that
the trim had not touched were routed again too, among them two long nets at
the south-east corner of ``u_tile_5``, and the detailed route ended with one
short on M7 at (437.63, 10.87) between ``net4323`` and ``net7088``
(DRT-9910); nothing counted or mended it before extraction, which found the
two nets touching (RCX-0572) and stopped (RCX-0577). The time limit did not
bind (297 s of 1,800). The recovery stage and the timing ECO now run every
route into the marker check and mending and stop with an error on a marker
that is left; the recovery stage was seen to stop so on a database with a
cell moved by two sites (19 markers).

The static drop and the rail vias
---------------------------------

Release 1.1's first build (run 11H, commit a89bd68, next sections) passed
sign-off's drop check at 1.90% (VSS, 13.3 mV at ``clkbuf_leaf_10_clk``),
against release 1.0's 1.53%. Sign-off's voltage report of that run
(``ir/VSS.voltage.csv``) puts the drop on one rail: the last VSS rail below
the force banks (y = 142.56 um) reads up to 13.3 mV from x = 300 to 390 um,
the rails below it about 2 mV, and the next worst point is ``u_tile_3``'s
pin at 10.5 mV, as in release 1.0. Its resistor list shows no via from M2 up
to the M5 straps on that rail between x = 336.07 and 384.67 um, and the
power grid database shows why: the core grid keeps 1.08 um off the SRAMs'
edges, its M5 straps there end 0.023 um past that rail's centre, and the grid
builder puts no via where a strap ends so near a rail. The rail reaches the
grid only at the straps that run past the macros, up to 48.6 um apart. The
grid and the rail were release 1.0's too; release 1.1's placement put a
clock leaf buffer, clock gates and merge registers on that stretch.

Two fixes were tried:

- Run 11J: the core grid 0.81 um off the SRAMs' edges (power_grid.tcl),
  from the grid stage on. The grid got the vias, but the global placement
  changed with it (27,958 placed cells against 31,692, +127.4 ps), the global
  route ended at -5.6 / -17.2 / +7.5 ps with 1,855 tracks of overflow
  against 1,478, and the detailed route was still at 7 to 20 markers on M6
  and M7 in its twelfth pass after 29 minutes (run 11H: 5 passes, 300 s). It
  was stopped there, 12-25 05:39.
- Run 11K: the missing stacks added on the routed database, in the recovery
  stage (``flow/pfe_top/rail_vias.tcl``, commit b6802e6). Where an M5 strap of
  the core grid ends within 0.1 um of a followpin rail of its own net without
  a via, the stage adds the stack that the grid builder makes elsewhere
  (VIA23, VIA34, VIA45 and the M3 cover of their pads), and routes the signal
  nets within 0.1 um of a new via again with its own changes. It found 31
  such crossings, all on that VSS rail, and routed 61 nets again; a first try
  without the M3 cover stopped with 62 router markers ("rect only" on M3),
  since the layer takes rectangles only. The rest of the layout is run 11H's
  up to the recovery stage.

Sign-off on run 11K (``--only slack,clocks,electrical,ir,routing``, 12-25
05:54 to 06:07): VSS 1.50% (10.5 mV at ``u_tile_3``), VDD 1.53% (10.7 mV at
``u_tile_3``), so the worst rail is VDD at release 1.0's figure; setup
+10.5 ps at SS, hold +5.0 ps at FF, port register skew 15.1 ps, clock pin
slew 34.3 ps at TT; every item passed. Run 11K is release 1.1.

The release builds and their stage records
------------------------------------------

Release 1.1's first build is commit a89bd68. Its top is run 11H: built in a worktree at
4 threads (cores 7 to 10, 12-25 01:00 to 01:20), and again by ``make
signoff`` from a clean clone of a89bd68 on cores 3 to 6 (12-25 01:17-04:03), with
the same DEF at every stage. ``make reports-top`` writes this record
(``build/pfe_top/reports/stage_record.txt``); a rebuild on another machine is
compared with it stage by stage:

.. code-block:: text

   stage         DEF md5                          flow slack at the stage's end (setup WNS, TNS, hold WNS, ps)
   floorplan     949a7d8462ab3ebc4e2fc088c053c0e3 - / - / -
   scan          47d81c0501fa312694aefc30228866d2 - / - / -
   grid          43b3f680c376ddebb99f9ee94bcc6f39 - / - / -
   global        c0034627859646e4774409b381a648e1 -168.2 / -1787.1 / -
   resized       e200c11309f29b80718d33338ecdcaa5 4.0 / 0.0 / -
   placed        ad2ce2d2826f9ff19e7990d179160da4 34.3 / 0.0 / -
   clock_tree    0332f231be469ba56f70fce23dc79355 0.7 / 0.0 / 4.1
   global_route  b57fb786b2792895e977561f4cbeb1cc -6.5 / -26.2 / 6.9
   routed        57c54bdd2e90dee355dcc733419afc35 -12.6 / -27.3 / 0.4
   eco           3fa4bea8abb135364dfbeddc62dd81aa 2.5 / 0.0 / 6.7
   final         0b17ad9cb3fae8f994ed5690a08e8109 3.1 / 0.0 / 6.6

The floorplan, scan and grid stages are release 1.0's to the byte (run Z1's
floorplan 949a7d84). The global stage's setup figure is the layout tool's
estimate with the placement's buffers still in; the eco and final stages' are
read with the link inputs' budget 12 ps later, as those stages time them. Release 1.0's stage DEFs, for comparison:
global 02aac9dc, placed cafbfd04, routed 38cd5b8c, final e1c660ec.

Release 1.1 is commit b6802e6, whose top is run 11K: built in a worktree at 4
threads (cores 3 to 6, 12-25 05:39 to 05:53, every stage run again from the
tile's synthesis on), and again by ``make signoff`` from a clean clone of
b6802e6 (12-25 06:13 to 08:12). Its stage record is run 11H's, DEF for DEF, up to the
timing ECO; the recovery stage gives

.. code-block:: text

   final         848b1c9b17bb26e23596d69681a75358 3.0 / 0.0 / 6.6

Cells by class
--------------

``make cells-top`` on run Z1 (release 1.0), run 11H (release 1.1's first
build) and run 11K (release 1.1):

=================================  =======  =======  =======  ========  ========  ========
class                              Z1       11H      11K      Z1 SLVT   11H SLVT  11K SLVT
=================================  =======  =======  =======  ========  ========  ========
synthesized                        20,000   19,924   19,924   2,357     683       686
port buffers                       561      574      574      560       141       141
slew, capacitance, wire length     440      7,181    7,181    95        20        17
setup repair, buffers and clones   13,222   3,169    3,245    1,472     14        17
setup repair, restructured logic   887      795      795      386       60        62
tie cells                          15       15       15       0         0         0
clock tree                         839      801      801      0         0         0
hold buffers                       3,458    3,125    3,131    203       30        30
ECO limit buffers                  0        2        2        0         0         0
all                                39,422   35,586   35,668   5,073     948       953
=================================  =======  =======  =======  ========  ========  ========

The global placement's buffers that the resize stage takes out (10,734) come
back partly as the electrical repair's (6,934 at the resize stage): the
setup-repair class falls by 10,145 cells, and the two classes together by
3,312. The recovery ECO took out 1,924 hold buffers and 92 setup-repair
buffers, added 12 hold buffers after its route, and turned 5,215 SLVT cells
to LVT (``make recover-top``'s log). Of the 3,125 hold buffers that stay, 1,046
serve scan links (SI pins; Z1: 1,781), 701 SRAM inputs (663), 526 link inputs
(412), 363 engine inputs (461), 358 tile-pin paths into the merge (97) and
120 other register inputs (21) (``reports/added_cells.txt``).

In run 11K the recovery stage keeps the cells that drive the scan enable's
tree (the change of run 11Z2), and so takes out 16 setup-repair buffers in
place of 92 and 1,921 hold buffers in place of 1,924; it adds 19 hold buffers
after its route and turns 5,208 SLVT cells to LVT (recovery log of run 11K).

The release bars
----------------

Release 1.1's figures against its bars, on the final databases of run 11H
(release 1.1's first build, commit a89bd68) and run 11K (release 1.1, commit
b6802e6). Sign-off's figures of run 11H are those of its first release run
(12-25 01:47 to 03:14), which passed 30 checks and failed only ``record``,
since runs/signoff.csv still held release 1.0's cell area (6,892.8 um2 against
6,518.8, beyond the check's 2%); ``make signoff``'s ``--record`` renewed that
row, and the release run was made again (last section). Sign-off's figures of
run 11K are those of its release run (12-25 06:46 to 07:53), flat timing that of
``make signoff`` from a clean clone of b6802e6. Release 1.0's figures are those
of *Release 1.0 runs of 12-24*.

=====================================  ============  ==============  ============  ============  ====
figure                                 release 1.0   bar             11H           11K           met
=====================================  ============  ==============  ============  ============  ====
sign-off setup, SS                     +5.3 ps       >= +5.3 ps      +9.5 ps       +10.5 ps      yes
sign-off hold, FF                      +4.0 ps       >= +4.0 ps      +4.8 ps       +5.0 ps       yes
flat timing, SS setup / FF hold        +5.4 / +4.0   >= +5.4 / +4.0  +9.5 / +4.7   +10.5 / +4.7  yes
port register skew                     22.8 ps       <= 22.8 ps      15.1 ps       15.1 ps       yes
setup-repair cells                     14,109        <= 7,000        3,964         4,040         yes
hold buffers                           3,458         <= 2,700        3,125         3,131         no
top cells (``make cells-top``)         39,422        <= 31,600       35,586        35,668        no
SLVT share                             12.9%         <= 5%           2.7%          2.7%          yes
the top's own power (plan's split)     70.3 mW       <= 63.3 mW      70.2 mW       70.2 mW       no
the top's own cells' power             10.00 mW      (see below)     9.92 mW       9.92 mW       --
static drop, worst rail                1.53%         no worse        1.90%         1.53%         yes
DRC (396 of 1,980 windows)             0             no worse        0             0             yes
router markers                         0             no worse        0             0             yes
utilization, placed / routed           63.1 / 63.3%  no worse        62.6 / 63.1%  62.6 / 63.1%  yes
widest tile channel                    10.07 um      no worse        10.07 um      10.07 um      yes
clock skew                             56.0 ps       no worse        54.3 ps       54.2 ps       yes
clock pin slew at TT                   33.6 ps       no worse        34.4 ps       34.3 ps       no
shift setup, SS                        +180.5 ps     no worse        +162.5 ps     +163.8 ps     no
cell area (sign-off)                   6,892.8 um2   no worse        6,518.8 um2   6,524.8 um2   yes
die area                               196,624 um2   no worse        196,624 um2   196,624 um2   yes
power (sign-off, whole block)          433.72 mW     no worse        433.64 mW     433.64 mW     yes
frozen check (pins, order, outline)    --            pass            4 of 4        4 of 4        yes
``signoff run --release``, both        PASS          PASS            PASS          PASS          yes
=====================================  ============  ==============  ============  ============  ====

Notes on the rows:

* Power. Sign-off counts 423.72 mW for the macros in both releases: the eight
  tiles at 35.43 mW of their own run, the SRAMs' 80 mW of estimates, and
  60.27 mW of the SRAMs' own Liberty power (their clock pins draw a fixed
  energy per edge, and the RTL clocks them as in release 1.0). The plan's
  "own power" of the top (sign-off's power less 8 x 35.43 mW and 80 mW) holds
  those 60.27 mW, which no layout changes; its bar of 63.3 mW would leave
  3.0 mW for the top's cells, whose flops alone draw 3.7 mW. The top's own
  cells (sign-off's power less its macro power) draw 9.92 mW against 10.00
  mW: leakage fell from 2.24 to 2.17 mW, and switching and internal power
  stayed within 0.03 mW. The bar misstates the split and is listed as open
  with that reason.
* Hold buffers. Three attempts on release 1.1's placement missed the bar:
  run 11F with the recovery ECO (ECO hold margin 3 ps): 3,083; run 11H (5 ps):
  3,125; run 11I with the hold margin of the clock tree and global route
  stages at 2 ps in place of 5: 3,151, and its flow setup fell to -32.6 ps
  after the recovery. A fourth attempt, run 11L (12-25 06:17 to 06:31, on run
  11K's flow), let the global route stage's hold repair use the kit's delay
  cells as the clock tree stage's does, since it had padded with BUFx2 and
  BUFx4 alone (1,776 of run 11K's hold buffers, 4.0 a link input): 3,108,
  with flow setup +3.4 ps and hold +6.8 ps after the recovery. It was not
  kept. What holds them: SI links (1,046), SRAM inputs, which
  the kit's models ask 50 ps of hold at every corner (701), and the link and
  engine inputs (889), against the trim's margins of 6.6 and 12.2 ps, which
  the gap between the flow's extraction and sign-off's sets. On release 1.0's
  placement the recovery ECO reached 2,267 (run 11Z2), with 12,718
  setup-repair cells.
* Top cells. The sum of the class targets is not met, since hold buffers and
  the electrical repair's buffers (7,181, against 440) stay over their share;
  the cause report does not bound the electrical repair's class.
* Static drop. In run 11H the worst rail was VSS, 13.27 mV at the ground pin
  of ``clkbuf_leaf_10_clk`` in the band at (362, 143) um, against 10.5 mV at
  ``u_tile_3`` in release 1.0; its cause and fix are in "The static drop and
  the rail vias". In run 11K VSS reads 10.5 mV (1.50%) and VDD 10.7 mV
  (1.53%), both at ``u_tile_3``, as in release 1.0.
* Clock pin slew and shift setup moved within their limits (45 ps; a 10 ns
  shift period). The new tree has 801 cells against 839. Shift mode's worst
  setup path is in both releases one of the register port's crossings (a
  740.7 ps maximum delay from ``u_cfg_port.request_address``), in release 1.1
  into the link's halo buffer; its cells were not traced one by one.

The recovery ECO on release 1.0's database
------------------------------------------

Before any figure was taken from it, the recovery stage ran on run Z1's final
database (md5 46ecf0ff, the timing ECO's output of release 1.0), at 4 threads
on cores 11 to 14 (12-25 00:57 to 01:10), and was judged by sign-off:

============================  ==========  ==========  ==========  ==========
figure                        Z1          11Z1        11Z2        11Z3
============================  ==========  ==========  ==========  ==========
script                        --          release     11Z1, scan  11Z2, hold
                                          1.1's       enable's    margins 9.2
                                                      tree kept   and 13.1 ps
hold buffers                  3,458       2,267       2,267       2,676
SLVT                          12.9%       1.8%        1.9%        1.9%
top cells                     39,422      37,727      37,740      38,141
setup-repair cells            14,109      13,605      13,618      13,610
router markers                0           0           0           0
sign-off setup SS             +5.3 ps     +9.2 ps     +9.3 ps     +9.2 ps
sign-off hold FF              +4.0 ps     +4.1 ps     +4.1 ps     +4.1 ps
port register skew            22.8 ps     22.8 ps     22.7 ps     22.9 ps
sign-off electrical           pass        fail        pass        pass
============================  ==========  ==========  ==========  ==========

Run 11Z1's electrical check failed: the stage had taken out two buffers of
the scan enable's tree, whose net the flow's session holds at 0, so that 100
scan-enable pins read 421 ps at sign-off. Run 11Z2 keeps every cell that
drives a net held constant. The whole sign-off of run 11Z2 (``signoff run
signoff/pfe_top.toml -j 4``, 12-25 02:10 to 03:41) gave SIGNOFF PASS
pfe_top, 31 passed (record included, since its cell area, 6,766.3 um2, lies
within 2% of release 1.0's): setup +9.3 ps, hold +4.1 ps, port register skew
22.7 ps, drop 1.53%, power 433.51 mW (the top's own cells 9.79 mW), shift
setup +115.8 ps. Release 1.1's first build (commit a89bd68) has run 11Z1's
script; on run 11H's layout run 11Z2's change alone gives another final DEF
(3591c31f in place of 0b17ad9c), and that layout's electrical check passed
without it. Release 1.1 (commit b6802e6) has the change, with the rail vias
(run 11K).

Release runs
------------

On commit b6802e6 (release 1.1, run 11K), at the thread counts of the
committed flow:

- ``signoff run signoff/pfe_tile.toml --release -j 4 --out
  build/pfe_tile/signoff-release-11k`` (12-25 06:15-06:40, the tile's layout
  of release 1.0): SIGNOFF PASS pfe_tile, 28 passed (setup +12.2 ps, hold
  +4.7 ps, drop 0.95%, 35.43 mW, mutants 28 of 30 and 18 of 20).
- ``signoff run signoff/pfe_top.toml --release -j 4 -D
  tile_report=build/pfe_tile/signoff-release-11k/report.json`` on run 11K
  (12-25 06:46-07:53): SIGNOFF PASS pfe_top, 31 passed, record included
  (cell area 6,524.8 um2 against the recorded 6,518.8, within the check's 2%):
  setup +10.5 ps at SS, hold +5.0 ps at FF, port register skew 15.1 ps, clock
  skew 54.2 ps, clock pin slew 34.3 ps at TT, drop 1.53% (VDD, 10.7 mV at
  ``u_tile_3``), power 433.64 mW, drc 0 judged markers on 396 of 1,980
  windows, frozen 4 of 4, mutants 28 of 30 and 18 of 20.
- ``make signoff TILE_SIGNOFF_FLAGS=--record TOP_SIGNOFF_FLAGS=--record`` from
  a clean clone of b6802e6 with an empty build folder and an empty HOME
  (12-25 06:13-08:12): SIGNOFF PASS pfe_tile, 27 passed, and SIGNOFF PASS
  pfe_top, 30 passed (record not applicable while recording); flat timing
  SS setup +10.5 ps, FF hold +4.7 ps, the ports within 0.15 ps of sign-off;
  the views read back in every mode and corner (12 of 12); the four-state
  reset checks of both levels; ``make bench-full`` (both stores full): BENCH
  PASS at cycle 78,529; exit 0. Tile final DEF 16e8127c and top 848b1c9b, as
  in the worktree build. runs/signoff.csv is this run's record (the top's
  row: cell area 6,524.81 um2, setup +10.457 ps, hold +4.958 ps, 433.643
  mW).

On commit a89bd68 (release 1.1's first build, run 11H):

- ``signoff run signoff/pfe_tile.toml --release -j 4 --out
  build/pfe_tile/signoff-release-1.1`` (12-25 01:17-02:10, the tile's layout
  of release 1.0): SIGNOFF PASS pfe_tile, 28 passed (setup +12.2 ps, hold
  +4.7 ps, drop 0.95%, 35.43 mW, mutants 28 of 30 and 18 of 20).
- ``signoff run signoff/pfe_top.toml --release -j 4`` on run 11H
  (12-25 01:47-03:14, with release 1.0's tile release report): 30 passed,
  failed ``record`` alone (the record was release 1.0's: cell area 6,518.8
  against 6,892.8 um2).
- ``make signoff TILE_SIGNOFF_FLAGS=--record TOP_SIGNOFF_FLAGS=--record`` from
  a clean clone of a89bd68 with an empty build folder and an empty HOME
  (12-25 01:17-04:03): SIGNOFF PASS pfe_tile, 27 passed, and SIGNOFF PASS
  pfe_top, 30 passed (record not applicable while recording); flat timing
  SS setup +9.5 ps, FF hold +4.7 ps, the ports within 0.77 ps of sign-off;
  the views read back in every mode and corner; the four-state reset checks
  of both levels; ``make bench-full`` (both stores full): BENCH PASS at cycle 78,529; exit 0 at 04:03. Tile final DEF 16e8127c and top 0b17ad9c,
  as in the release runs. runs/signoff.csv is this run's record.
- ``signoff run signoff/pfe_top.toml --release -j 8`` on run 11H again, with
  the renewed record and the tile's release 1.1 report (12-25 03:53-04:34): SIGNOFF PASS
  pfe_top, 31 passed, record included, with the same figures as the first
  release run.

In run 11K, the GDS of the clean-checkout run (md5 f7268bec) and of the
worktree build (8dcf2e49) differ only in the write times of their BGNLIB
record and 229 BGNSTR records: every other record of the 17,518,773 is the
same.

In run 11H, the GDS of the clean-checkout run (md5 5c998eea) and of the worktree build
(75f41fc9) differ only in the write times of their BGNLIB record and 228
BGNSTR records: every other record of the 17,515,854 is the same.
