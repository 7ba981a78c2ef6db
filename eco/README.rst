Metal-only ECOs
===============

Each level's released database holds clusters of spare cells (NAND2, NOR2, two
inverters, XOR2, AO22, AOI21, two buffers and two scan flip-flops, held by a
tie-high and a tie-low cell). A late change of the function can then be made
in the metal layers alone. The RTL and the testbench of the release stay as
they are, so that make rebuilds the released database; a change lives here as
a folder with ``rtl.patch`` and, where a test changes, ``tb.patch``, which
make applies to a copy under ``build/eco/NAME/sources``.

The stage
---------

``make metal-eco-tile`` and ``make metal-eco-top`` run it on the level's
released database (``ECO_TILE_CHANGE`` and ``ECO_TOP_CHANGE`` name the
change). The scripts are in ``flow/eco/``. They copy the base's final DEF,
final netlist and synthesized netlist into ``build/eco/NAME/base`` and write
nothing into the level's own build folder.

1. The patched copy is resynthesized with the level's synthesis settings. Its
   netlist is the reference of sign-off's equivalence check.
2. ``difference.py`` compares the base's and the new synthesized netlist
   register by register, on 65,536 random patterns of every register and
   input (a quarter of them sparse and a quarter dense, so that decodes of
   many bits are met), and lists the registers whose next state changed and
   the new ones. Each is then expressed over nets of the base layout. A
   changed register takes a net of its old logic joined with one small term
   (N | AND of up to ten literals, or N & ~AND), where N is its old next state
   or a net up to six gates behind it that feeds nothing else; the patch then
   drives that net's reader pin. The literals are nets that feed the register
   in the base. A term is taken only when at least 64 of the patterns that the
   search sees need it and it holds on the patterns that the search did not
   see. A new register takes a sum of up to three cubes over the nets that
   feed its module's registers. Where no such term is found, the register
   takes the resynthesized logic above the nearest nets that the base layout
   already holds with the same function. Nets that an input port reaches
   through logic count as late, since every input has a budget: where a term
   has one late literal, that literal and N each pass a single AO22 whose
   fourth input stays on the cluster's tie-high net, and of equal nets the
   one fewest gates from the ports is taken.
3. ``patch_synth.py`` maps that patch onto the spare mix alone (every other
   cell is barred, from a run-time copy of the mix's Liberty outside the
   repository) and proves the mapped patch equal to the patch as cut.
4. ``place_patch.py`` checks the patch against the free spares before anything
   is routed. Each patch gate and each new register must find a free spare of
   its own cell within the reach of the base cells that it connects to (20 um
   in the tile, 40 um at the top, the distances within which the spare
   clusters were placed). The stage stops there and names the gate when one
   does not fit. Otherwise each gate takes the nearest free spare, the
   spare's inputs leave their tie nets, and a new register takes a spare
   flip-flop of its own clock (the clock port that the spare's clock pin
   reaches through the tree's buffers; the difference names each register's
   clock), whose D pin leaves the tie-low net and whose QN is the register's
   inverted output. The flop stays in its scan chain. Without the clock's
   match, the top's change put its ``clk`` register on a ``cfg_clk`` spare
   flop (run 12T, *Release 1.2 runs of 12-25*), and the stage's own timing
   look read -699.5 ps on the crossing.
5. ``prove_patch.py`` proves, before routing, that the placed patch gives each
   changed and new register the resynthesized netlist's next state: the new
   netlist's logic of the register against the patch on the chosen base nets
   with the base's logic behind them, back to registers, macros and ports.
   On a copy with two of the patch's inputs swapped the proof failed, as it
   must.
6. ``route.tcl`` routes the touched nets alone in a copy of the DEF in which
   every other net is special wiring of the same shapes, so that the router
   moves no other wire. ``splice.py`` puts the new wiring into the patched
   DEF and compares every other net's wiring and every cell with the base;
   fill stays as it is. ``check.tcl`` counts wiring faults, the router's
   markers and antenna violations on the result, which must be 0.
7. The GDS is streamed from the patched DEF as the level's own flow streams
   it.

Each result has its own sign-off configuration, ``signoff/pfe_tile_eco.toml``
and ``signoff/pfe_top_eco.toml``, with the level's limits, a ``[frozen]``
table that keeps the base layers, pins, pin order, outline and ports against
the base's final DEF, and equivalence against the resynthesized netlist. It is
judged by a whole run, outside ``make signoff`` and CI.

Qualification
-------------

The folders named ``qualification_*`` hold changes written to qualify the
stage. None of them is a release.

==================================  =====  ==========================================
change                              level  purpose
==================================  =====  ==========================================
qualification_tile_duplicate_flush  tile   a mark in the index of a FLUSH that
                                           follows a FLUSH on the chain
qualification_top_step_link_lost    top    STATUS bit 6, LINK_LOST of the present or
                                           last step
qualification_tile_too_large        tile   the UNLOAD force negated: more gates than
                                           the spares near the return port hold, so
                                           the stage must stop at its fit check
==================================  =====  ==========================================

``make metal-eco-tile-test`` and ``make metal-eco-top-test`` run each change's
test on the RTL as released, where it must fail, and on the patched copy,
where it must pass. ``make metal-eco-tile-too-large`` passes only when the
stage refuses the third change at its fit check. ``make metal-eco-record-tile``
and ``make metal-eco-record-top`` print a change's patch cells by type against
the spares used, the nets rerouted and its sign-off's frozen figures.

Runs
----

The tile's qualification ran on the release 1.2 candidate tile (run 12M, final
DEF md5 c102bde4), 2026-12-25:

=========================  =====  ===========  ==========================================
cell                       patch  spares used  spares
=========================  =====  ===========  ==========================================
NAND2x1                    4      4            spare_10, 38, 30 and 6
NOR2x1                     2      2            spare_10, 38
INVx1                      4      4            spare_10 (two), 38 (two)
AO22x1                     1      1            spare_10
AOI21x1                    1      1            spare_10
SDFHx1 (new registers)     2      2            spare_10_flop_a and _b
=========================  =====  ===========  ==========================================

The difference found one changed register (``u_chain_stage.ch_out_index[0]``)
and two new ones (``last_flush``, ``duplicate_flush``). 26 nets were rerouted:
12 new nets of the patch, the two flops' QN nets, the tie nets of the four
clusters used, and six nets of the base that the patch reads or that lost a
load. The first route left three router markers on two patch nets at
``spare_40_nand2``; the second attempt, without that spare, routed clean.
The stage's checks of the result: 0 router markers, 0 wiring faults and 0
antenna violations on the whole DEF, and the placed patch proved equal to the
resynthesized netlist's next states before routing.

``make metal-eco-signoff-tile ECO_SIGNOFF_FLAGS=--record`` (out folder
``build/eco/qualification_tile_duplicate_flush/signoff``, 26 minutes on five
cores): SIGNOFF PASS, 28 checks passed, macros, antenna, rebuilt, levels and
faults not applicable, and record not applicable in that first run, which
wrote the configuration's figures to runs/signoff.csv. Frozen figures:
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted
26. Setup slack +13.1 ps, hold +4.8 ps. DRC ran on 36 of the die's 140
windows, as sign-off draws them. The mutant check's survivor 105 is the one
that the testbench's notes describe (the PARAM registers' clock gate without
its reset term).

``make metal-eco-tile-too-large`` on the same base passed: the difference gave
60 changed registers and 346 gates of the resynthesized cone, mapped onto 683
gates of the mix, against 20 to 41 free spares of each cell within 20 um, and
the stage stopped before routing with
``fit: FAIL patch gate g111 (NAND2x1_ASAP7_75t_L): its 3 free spares within
20 um are taken by other gates of the patch``.

The top's qualification ran on the release 1.2 top (run 13G, final DEF md5
8eb222f9), 2026-12-26:

=========================  =====  ===========  ==========================================
cell                       patch  spares used  spares
=========================  =====  ===========  ==========================================
NAND2x1                    1      1            spare_33
NOR2x1                     1      1            spare_33
INVx1                      2      2            spare_33 (two)
AOI21x1                    2      2            spare_33, spare_81
SDFHx1 (new register)      1      1            spare_33_flop_a
=========================  =====  ===========  ==========================================

The difference found one changed register (``u_cfg_bridge.held_read_data[6]``,
bit 6 of the register port's read data) and one new one (``u_registers.step_link_lost``), with 7
inputs from the base. The patch's logic lies around (124.5, 153.2) um, in the
register block, with 4 to 13 free spares of each cell it needs within 40 um.
16 nets were rerouted: the 6 new nets of the patch, the new flop's QN net,
the three tie nets of the two clusters used, and 6 nets of the base that the
patch reads or that gained a load. The stage's checks of the result: 0 router markers, 0 wiring faults
and 0 antenna violations, and the placed patch proved equal to the
resynthesized netlist's next states before routing.

``make metal-eco-signoff-top ECO_SIGNOFF_CPUS=8-13 ECO_SIGNOFF_JOBS=6
ECO_SIGNOFF_FLAGS="--record -D tile_report=build/pfe_tile/signoff-release-12m/report.json"``
(12-26 01:25-02:11; the tile's report is that of the tile's release run, which
judged the tile's GDS that the top holds): SIGNOFF PASS pfe_top_eco, 30 checks
passed, antenna, rebuilt and faults not applicable, and record not applicable
in that first run, which wrote the configuration's figures to runs/signoff.csv.
Frozen: base layers, pins, pin order, outline and ports without change;
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 16. Equivalence with the resynthesized netlist: 9,407 of 9,407
registers' next states. The bench passed with the change's test patch. Setup
slack +8.1 ps, at the new register (from ``u_link_rx.peer_up_q``), hold +4.2
ps; DRC on 396 of the die's 1,980 windows.

The stage's own timing look read +284.8 ps at the new register, where
sign-off read +8.1 ps: the patch reads a net at the end of a chain of
buffers from the link receiver, which the look times without its wires. On
run 13E, the same change read +239.5 ps in the look and -39.7 ps at sign-off,
and its spare flop's clock came 41.4 ps before the registers'; release 1.2's
top balances the spare flops' trees on the global routes for this. Earlier
tops: on run 12J the fit check stopped the change (8 gates against one free
NAND2 within 40 um of the register port); on runs 12H, 12T and 12X it fitted
and was routed and checked clean, without sign-off. Two top changes tried
before were refused by the fit check: an ERROR bit for a write to an unmapped
address (17 gates against the 18 spare gates of the two clusters within 40 um
of the register port, five of them NOR2 against two) and an ERROR bit for a
write to CTRL without START (the same count).
