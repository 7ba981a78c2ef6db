Setup repair by net
===================

``make cause-top`` (``flow/scripts/repair_cause.tcl``, which times the nets,
and ``flow/scripts/repair_cause.py``, which bounds them and writes the
report) assigns every setup-repair cell of the top's final database to the net
that it serves and bounds the repeaters that the net needs. It writes
``build/pfe_top/reports/repair_cause.txt``, with one row a net in
``repair_cause.csv`` beside it. Another layout is read with ``TOP_CAUSE_INPUT``,
``TOP_CAUSE_SPEF``, ``TOP_CAUSE_STAGE_NAME`` and ``TOP_CAUSE_STAGE_DEFS``. The
report does not judge the other repair classes (slew, capacitance and wire
length; hold).

Release 1.0 (run Z1)
--------------------

Run Z1's top (``build/pfe_top/stages/final.odb``) holds 14,109 setup-repair cells on 4,714 nets: 13,222 buffers,
12,652 of them from the timing-driven global placement, and 887 restructured cells. ``make cause-top`` puts each
cell on the synthesized net that it serves, measures the net's routed wire by layer, its fanout, its source and
farthest sink region, and times it without its own repair. The timing uses the final database, since it holds every
repair cell, the built clock tree and the routed layers, and placement estimates with the kit's extraction rules,
since a net whose buffers are removed has no routed wire. With repair, the estimate reads a median 5.3 ps under
extraction at the drivers (90% within -24.4 and +20.8 ps).

Each net is timed with its setup-repair buffers removed and the rest of the layout as built, then once more with
its driver at the best LVT size of its cell. A net that then keeps slack >= 0 and a slew within its pins' Liberty
limit (320 ps on cells, 227 ps on SRAM pins, 160 to 320 ps on tile pins; the constraints set no slew or fanout limit)
needs no repeater. For the others the bound is the fewest repeaters b (any LVT buffer) along the longest
driver-to-sink leg L that meet the slack, the slew limit and the whole load:

.. code-block:: text

   segment l: delay = d_b(s, c*l + C_next) + r*l*(c*l/2 + C_next)
              slew  = sqrt(t_b(s, c*l + C_next)^2 + (2.2*r*l*(c*l/2 + C_next))^2)
   k_load = ceil((c*T + sum C_pin - C_max(driver)) / C_max(b))
   bound  = min over b of max(k_slack, k_slew, k_load), at least 1

with r and c of ``set_layer_rc`` weighted by the net's wire on each layer, T the routed length of the tree, and
d_b, t_b and C_max from the SS Liberty. Restructured cells cannot be taken out for timing and are not judged.

.. list-table:: Setup-repair buffers of run Z1 by class (bound and excess net by net)
   :header-rows: 1

   * - source -> farthest sink
     - nets
     - buffers
     - bound
     - excess
   * - force buffer entries (link_logic) -> read mux in force_strip
     - 987
     - 4,088
     - 97
     - 3,991
   * - tile return pins -> merge logic
     - 529
     - 1,940
     - 187
     - 1,753
   * - tile chain hops
     - 664
     - 944
     - 129
     - 815
   * - u_link_rx logic -> link_logic
     - 136
     - 782
     - 94
     - 688
   * - home_strip -> bead store logic
     - 123
     - 493
     - 0
     - 493
   * - scan_en (no path in func mode)
     - 1
     - 379
     - 29
     - 350
   * - all nets
     - 4,714
     - 13,222
     - 835
     - 12,387

Without its own repair, 2,307 nets (4,545 buffers) meet slack and slew as they are and 1,151 nets (4,676 buffers)
once their driver is sized, 708 of them SDFHx1 flops (2,891 buffers). 807 nets (4,001 buffers) need repeaters, bound 835.
By length, nets of 200 to 400 um hold 7,658 buffers against a bound of 580; by layer, the M4+M6 and M6+M7 nets hold
5,878. The bound is far under the target of 7,000 setup-repair cells, which therefore stands. The classes do not add
exactly: with the 9,221 buffers of the first two groups removed together and the drivers sized, 203 endpoints miss
by up to 132.4 ps (TNS 5.87 ns, mostly the pair counter and the merge's reduction), which repair on the real
placement must win back.

Release 1.1 (run 11H)
---------------------

The same generator on release 1.1's final database (run 11H, 12-25 01:27, 31 s):
3,964 setup-repair cells on 2,677 nets, 3,169 buffers and 795 restructured
cells; for the buffers a bound of 112 and an excess of 3,057. Release 1.1 takes
the global placement's buffers out before the electrical repair, which put
6,934 buffers back as slew, capacitance and wire-length repair, a class that
this report does not bound; counting both classes, the top's repair buffers
are 10,350 in release 1.1 against 13,662 in release 1.0 (``make cells-top``).
