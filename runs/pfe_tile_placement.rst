Tile placement at full size
===========================

These runs take ``pfe_tile`` from its RTL through synthesis, floorplan, scan
swap, power grid, global placement, repair and legal placement, with
``make ci-tile``. Timing is at the slow corner (SS, LVT and SLVT libraries)
with scan flops, the RTL's clock gates, 5% early and late derates on cells and
nets, 25 ps of setup uncertainty, ideal clocks and placement parasitics
(``set_wire_rc`` of the kit, clock wires on M5). The goal for this stage is a
worst setup slack no worse than -37 ps, 5% of the 740.7 ps period.

Runs
----

=====  =========  ========  ============  =====  ======  =======  =====  =========
time   RTL files  cells     outline um    WNS    TNS     util     SLVT   sign-off
                  placed                  ps     ps      placed          early
=====  =========  ========  ============  =====  ======  =======  =====  =========
21:59  14 files   --        73.9 x 174.7  -9.0   -308    65.7%    --     not run
22:03  16 files   47,175    73.9 x 174.7  -3.2   -11.2   63.6%    8.9%   PASS 5/5
22:15  17 files   46,608    73.9 x 174.7  +33.5  0       63.6%    9.0%   PASS 5/5
22:22  17 files   45,706    74.5 x 166.6  -0.1   -0.1    65.9%    8.4%   not run
22:29  17 files   44,968    136.1 x 91.0  +22.2  0       65.7%    8.2%   PASS 5/5
=====  =========  ========  ============  =====  ======  =======  =====  =========

The RTL was being written during these runs, so each row is a different netlist
(*Tile cell counts for one and two force pipelines* gives the counts). The 22:22 row uses the outline made
again from the 43,447-cell netlist, whose cells after the scan swap fill 63.9%
of the new core; the earlier outline came from the 47,145-cell first synthesis.
Hold is not repaired at this stage and is not listed.

The first outlines took the least width at which a row of four tiles spans the
top's band (334 um: 12 SRAM columns, 6 pin channels and the top's logic), which
made the tile about 2.2 times as high as wide. The top's placement
(``make place-top`` with a provisional 74 x 175 um tile abstract) was 412 ps
short on the legs from the neighbor link (north edge) through the band to the
integration engine port (south edge), about 290 um each; with a 130 x 85 um
abstract the same flow placed at +22.6 ps. From 22:29 the outline is 1.5
times as wide as high (136.1 x 91.0 um), which keeps the band wide enough, and
the chain pins moved to every second M4 track so that they stay in the south
fifth of the edge. The tile itself gained from it too (+22.2 ps against -0.1).

``make ci-tile`` took 2 min 13 s from an empty build folder at 22:15 (6 threads
on cores 9 to 14; sign-off's early run and the equivalence job are 1.5 min of
it). The equivalence job proved the synthesized netlist equal to the RTL
(``EQUIVALENT (exit 0)``, 22 s). From 22:42 ``make equiv-tile`` also proves
the placed netlist, with its scan flops and repair buffers, equal to the
synthesized one, register by register with ``scan_en`` held at 0
(``EQUIVALENT (exit 0)``, 3 s). Its first try ended undecided (exit 2) on the
tool's pulse rule at ``g_pipe[0].u_force_pipe.s10_cut``; the job now leaves the
ports to the timer, as the tools' notes say.

Worst paths
-----------

At 21:59, before the SLVT pass, and at 22:03, 22:22 and 22:29, the worst paths
all start at the ``rt_ready`` pin and end at the return port's output registers
(``u_return_port.rt_force[*]``):

.. code-block:: text

   518.5  518.5 ^ input external delay
    22.2  540.7 ^ rt_ready (in)
    42.2  582.9 ^ input138/Y (BUFx6f_ASAP7_75t_SL)
    27.0  609.9 ^ _48201_/Y (AO21x2_ASAP7_75t_SL)
   ...
    10.4  690.2 ^ _50942_/Y (OAI21x1_ASAP7_75t_SL)
          690.2 ^ u_return_port.rt_force[14]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL)
          -0.1   slack (VIOLATED)

At 22:29 the same path has 22.2 ps to spare. ``rt_ready`` is not registered at
the tile's edge: it steers the load enable
of every ``rt_*`` output register, about 80 of them, and the partition budget
leaves 222 ps of the cycle inside the tile for it (70% outside, for the top's
register and the wire from the band). The path meets only with SLVT cells. A
registered ready in the return port would take it off; this is with the RTL's
owner. At 22:15 that path had 40 ps to spare, and the worst paths were the
pipelines' carry-save products (``s10_weight`` to ``u_random_product.sum``,
+33.5 ps).

The register file report of the 22:29 run gives its placed region and worst
setup slack per port class:

.. code-block:: text

   register file: 3184 cells, 1157.8 um2, placed in x 0.2 to 108.8 um, y 0.0 to 77.5 um (68% of the core)
   register file worst setup slack (ps): match 116.8, operand 458.7, accumulate 133.3, load 318.1, unload 246.2

The register file is spread over most of the tile: its record bits go to both
pipelines in the north and its accumulators take results from both. No port
class is near its limit at this stage.

The plan puts the chain stage and slots along the south edge, the register
file in the middle and the pipelines to the north. We tried to hold the units
there with placement regions that took only each unit's registers and clock
gates, leaving the freely named logic between them without a region. Global
placement refused it (``GPL-0303 Region top-level has no free row area for its
instances``): the placer treats every region as a fence, so regions over the
whole core leave no rows for the logic outside them. The flow therefore places
the tile without regions, steered by the pins alone. The picture shows the
result: the chain stage, slots and return port lie along the south edge, the
pipelines fill the north, and the register file lies between them and along
the west side.

The placed tile (22:29) is in ``runs/pfe_tile_placed.png``: each cell is drawn
in the colour of its unit (blue register file, red and orange the two force
pipelines, green the candidate slots, purple the match units, brown the chain
stage, pink the return port, cyan the scheduler, grey the logic and buffers
that synthesis named freely), with the M6 straps in dark grey and the three M6
corridors hatched.

Checks seen to fail
-------------------

Each of the project's checks was run once on an input that must fail:

* On the floorplan database (nothing placed, flops not yet swapped), the
  utilization check failed with ``44781 cells are not placed``, the cell count
  with ``11191 flops are not scan flops`` and the register file report with
  ``u_regfile.g_entry\[0\].accumulator\[0\]$_SDFF_PP0_ is not placed``.
* With a constraint file that names a port ``rt_readyy``, the reports failed
  with ``constraints: [WARNING STA-0366] port 'rt_readyy' not found``, and
  with a slack goal of +100 ps with ``setup slack 32.1 ps misses 100 ps``.
* With a constraint file that lacks the output delays of ``rt_*``, the timing
  summary failed with ``check_setup is not clean`` and counted
  ``81 unconstrained ends``.
* The SLVT share with a limit of 5% failed with ``SLVT share 8.4% is over 5%``.
* The floorplan check on a copy with the clock pin and one chain pin moved
  failed with ``ch_out_valid is not on M4 at the east edge near the south; clk
  lies -26.89 um from the south edge's centre; chain bit valid has no pin pair
  at one height``. Earlier versions of the same check also failed on good
  layouts, twice: they did not follow the scan enable's tree through inverter
  pairs, and then not through the clock inverters (``CKINVDCx16``) that repair
  had used in it. It now follows both.

What came later
---------------

The rows above are the placement as it stood before the back end. Since then the
chains are stitched after global placement, the clock tree is built, the tile is
routed and its views come from the routed database; *Tile back end: scan chains, clock tree and routing*
has those runs, and the placed figures of today's netlist are in its first table.
