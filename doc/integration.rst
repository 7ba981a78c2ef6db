Elvan-PFE integration notes
===========================

These notes are for the chip team that places ``pfe_top`` in a node. The
ports, records, flits and registers are specified in *Elvan-PFE interface*.
The inside of the block is described in *Elvan-PFE plan*. Here we give what
the chip needs around the block: the views, the clocks and resets at its
edge, the port budgets, the power feed, the tile's M6 corridors and the
contract of the link tag.

Hand-off views
--------------

The block is handed over as the views below, for both levels. The top's
views treat each tile as a macro, so the chip needs the tile's views as well
as the top's. In this revision both levels are routed. ``make views-tile`` and
``make gds-tile`` write the tile's LEF abstract, Liberty models (SS, TT and
FF), routed netlist, SPEF and GDS from the routed tile. ``make gds-top``
writes the top's GDS, with the tiles' GDS merged in and the SRAMs left as
black boxes, whose layouts the kit supplies, and ``make views-top`` writes the
top's LEF abstract, its Liberty models (SS, TT and FF, each in a session of its
own, with the tiles and SRAMs by their own models of that corner), its routed
netlist, SPEF, GDS and both modes' constraints into build/pfe_top/views. Both
abstracts are the layout tool's, with shapes grown and merged, so that their
obstructions reach over the pin rows: a router that meets a pin from outside
keeps the wide-metal spacing to them.

The top's Liberty models hold the constraints' on-chip variation in their setup
and hold arcs but not in their clock-to-output arcs, so the chip applies its own
cell derate to them, as the top does to the tile's models. Their input hold
values are large (about 335 ps at SS), because the top's clock insertion delay
lies inside the model: the chip clocks the top early by about that much, as the
port budgets, which count from the mean clock arrival at the registers, assume.
The models leave out the constraints' exceptions that name a path's end or a
point on it (the clk and cfg_clk crossings), so they are tighter there than the
constraints.

=================  ==============================  ===========================
view               pfe_tile                        pfe_top
=================  ==============================  ===========================
GDS                tile layout                     top layout, tiles as
                                                   instances of the tile's GDS
LEF                abstract, supply pins on M6,    abstract, supply pins on
                   the M6 corridors free           M7, the top as one macro
Liberty            SS (0.63 V, 100 C), TT and FF   SS, TT and FF, timing model
                                                   of the top with its tiles
netlist            Verilog, routed                 Verilog, routed, tiles as
                                                   cells
SPEF               SS and FF extraction            SS and FF extraction
SDC                func and shift modes            func and shift modes
register map       (none)                          *Elvan-PFE interface*,
                                                   "Register map"
=================  ==============================  ===========================

The SRAM macros (``fakeram_256x128`` and ``fakeram_256x64``) come from the
ASAP7 kit and are not part of the views. Their timing view is typical only,
so every figure of a path through them is an estimate.

Pins by edge
------------

=======  ==================================================================
edge     ports
=======  ==================================================================
north    ``nl_*`` neighbor link, east of 45% of the width, above the link
         logic
south    ``ie_in_*`` on the west half, ``ie_out_*`` on the east half
west     ``clk`` at the centre line of the central band, and ``cfg_*``,
         ``rst_n``, ``cfg_rst_n``, ``cfg_clk`` and ``scan_*`` beside the band
east     none
=======  ==================================================================

Signal pins are on M5 on the north and south edges and on M4 on the west
edge. Every port except the clocks and resets has a register at the block
edge, so the chip's wiring to a port sees one flop and a buffer inside the
block.

Port budgets
------------

The budgets below are the part of the clock period that lies outside the
block, counted from the mean clock arrival at the block's port registers. An
input may arrive up to its budget after the clock edge, and an output leaves
the block in time for the chip's wiring to take up to its budget before the
next edge. Hold is checked with no delay outside (a minimum of 0 ps).

===============  ===========  =========  ===================================
ports            clock        budget     reason
===============  ===========  =========  ===================================
``nl_*``         clk          400 ps     routers across the die
``ie_*``         clk          300 ps     integration engine adjacent
``cfg_*``        cfg_clk      2 ns       register port, slow handshake
``scan_*``       own chain's  20% of     test clock at 100 MHz in shift
                 clock        period
===============  ===========  =========  ===================================

The block's SDC takes every input as driven by a ``BUFx4_ASAP7_75t_R`` and
every output as loaded by 10 fF. In shift mode every functional port has a
2 ns budget against the 100 MHz test clock.

Clocks and resets at the boundary
---------------------------------

==============  ===========  ===============================================
pin             frequency    requirement
==============  ===========  ===============================================
``clk``         1.35 GHz     period 740.7 ps, 25 ps setup and 8 ps hold
                             uncertainty, enters on the west edge
``cfg_clk``     200 MHz      asynchronous to ``clk``, same uncertainty
``rst_n``       (reset)      active low, may be asserted and released at any
                             time, at least 8 clk cycles low
``cfg_rst_n``   (reset)      active low, at any time, at least 4 cfg_clk
                             cycles low
``scan_en``     (static)     0 in functional mode, 1 in shift mode, when
                             every clock runs at 100 MHz
==============  ===========  ===============================================

Both resets are synchronized inside the block, for assertion and for release,
so the chip may drive them from any source without a synchronizer of its own.
Both clocks must run while either reset is low. What each reset does at the
ports is specified in *Elvan-PFE interface*, "Resets".

The block's clock tree starts at the ``clk`` pin. The top's tree runs along
the band's centre line to the tiles' clock pins and balances the top's own
flops and SRAMs to the tiles' registers, so the port registers of the block
sit at one insertion delay behind the pin. That delay belongs in the top's
timing model, which is not written yet, and the chip's tree must balance the
block's clock pin with it in mind.

Scan
----

The top has 9 scan chains. ``scan_in[7:0]`` and ``scan_out[7:0]`` are clk
chains, and ``scan_in[8]`` and ``scan_out[8]`` is the cfg_clk chain. Clk chain
k runs through a piece of the top's own flops and then through chain k of
every tile, from tile 0 to tile 7, so each tile's 8 chains are joined in the
chain's order. Chains never mix clocks, and every flop of the block is on a
chain. Shift runs at 100 MHz with ``scan_en`` at 1, which also opens every
clock gate. The scan flops have only an inverted output, so a chain inverts
at every flop.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V nominal
(0.63 V at the slow corner). The top's grid ends in M7 straps that run north to
south over the whole block, tiles included: a VDD and a VSS strap, each 0.544
um wide (the widest strap that M7 allows), in every 5.4 um of width. These
straps are the block's supply pins.
The chip feeds them from its M8 straps, which run east to west, with a via
stack at every crossing.

The block assumes chip M8 straps every 43.2 um (eight 5.4 um rail pitches),
the first 21.6 um above the lower edge of the top's core. Its drop analysis
takes every crossing of such a strap with an M7 strap as a source, for VDD
and VSS alike, so the feed points lie on a grid of 5.4 um by 43.2 um
(flow/pfe_top/power_sources.tcl writes them). A chip grid with a wider M8
pitch, or with its M8 straps elsewhere, must be checked for drop again with
the block's sources at its own crossings.

The static drop limit is 3% of the supply per rail, shared between the levels
because their drops add. The tile takes 1% (7 mV of 0.7 V) from its M6 pins
to its cells, and the top takes 2% (14 mV) from the feed points to the
tile pins and its own cells. The chip's grid above M7 is not part of either
share. The SRAMs are estimated at 6 mW per 256 x 128 and 4 mW per 256 x 64
macro.

Tile M6 corridors
-----------------

Inside each tile, three horizontal M6 corridors are left free of the tile's own
wires and straps. Each is a ninth of the tile's height (10.11 um of the present
90.99 um), centred at a sixth, a half and five sixths of the height, so that
together they hold a third of the tile's M6 tracks. They are obstructions in
the tile's own flow, which keeps its router out of them, and the tile's LEF
must show them free of M6 obstruction, so that the top's router may use them.
The tile's flow takes them out of the abstract, and no M6 obstruction of the
LEF of the placed tile of 22:29 lies inside a corridor
(*Tile placement at full size*). The top routes its buses to the far tiles
through them, and M7 over the tiles belongs to the top. A chip that places the
top needs no access to these corridors, since they lie inside the top's
outline.

Link tag contract
-----------------

A halo record carries a 4-bit source tag in bits 125:122. The node's router
writes it, and its meaning belongs to the router (for example, the face
through which the record came). The block keeps the tag with the halo record
in the bead store and returns it unchanged, in the same bits, in the force
flit of that bead. The router can therefore deliver each partial force to the
node that owns the bead.

=====  ============  ========================================================
kind   flit          contract
=====  ============  ========================================================
01     halo record   bead record in 121:0, tag in 125:122, credit class 0
10     force         force word in 62:0, bead ID in 86:63, tag in 125:122,
                     bits 121:87 zero, credit class 1, both directions
00     reserved      dropped, sets ERROR.BAD_FLIT, class 1 credit returned
11     reserved      dropped, sets ERROR.BAD_FLIT, class 1 credit returned
=====  ============  ========================================================

The same force kind serves both ways. A force flit that the block sends is a
partial force on a halo bead. The router delivers it to the bead's owner,
where it arrives on ``nl_rx`` as a remote force and is passed to ``ie_out``
unchanged, tag included. The router must keep the tag intact on the way out
and may rewrite it on the way in, since the receiving block does not read it.
The two credit classes, the 8-flit buffers and the behaviour across a reset
of one side are specified in *Elvan-PFE interface*, "Neighbor link".
