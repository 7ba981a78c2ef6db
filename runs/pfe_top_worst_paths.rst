Worst paths of the top
======================

Release 1.2
-----------

The ten worst setup paths at SS and hold paths at FF of release 1.2's top (run
13G, final DEF md5 8eb222f9), functional mode, timed on sign-off's parasitics
of that layout (its whole run of 12-26 01:25 to 01:59, ``--record``), as written by
``make worst-paths-top TOP_WORST_SIGNOFF=build/pfe_top/signoff``
(``flow/scripts/worst_paths.tcl``). Sign-off's own worst figures on that layout
are setup +10.44 ps at SS, from the input ``ie_out_ready`` to
``u_ie_port.ie_out_data[91]`` in the force strip, and hold +4.21 ps at FF, the
first hold row below. The script now reads the constraints once the tree is
propagated and sign-off's wires are loaded, as sign-off does: before, it read
them first, took a register of another clock arrival as the port budgets'
reference, and read the engine port's paths 22.5 ps under sign-off's (and 3.6
ps under it on release 1.1's top, below). The first setup row reads 9.6 ps
here against sign-off's 10.44 ps; the 0.8 ps between them was not traced.
Places and regions are given as for release 1.1 below.

Setup at SS: the engine port's ``ie_out_ready`` into its output registers in
the force strip, and the link inputs into their registers in the north strip,
each path a few um from its pin. Hold at FF: scan links between neighbouring
registers, two of them into spare flops.

.. code-block:: text

   setup paths, corner SS, func mode, sign-off's parasitics (SS.spef); slack in ps; places in um (x, y) with their region
    1     9.6  ie_out_ready -> u_ie_port.ie_out_data[91]$_DFFE_PP_/D
               from (432, 0) port
               to   (423, 4) force_strip
    2    10.4  ie_out_ready -> u_ie_port.ie_out_data[76]$_DFFE_PP_/D
               from (432, 0) port
               to   (420, 6) force_strip
    3    10.5  ie_out_ready -> u_ie_port.ie_out_data[18]$_DFFE_PP_/D
               from (432, 0) port
               to   (418, 6) force_strip
    4    10.6  nl_rx_data[15] -> u_link_rx.rx_data_q[15]$_DFF_P_/D
               from (387, 329) port
               to   (387, 324) link_strip
    5    11.2  ie_out_ready -> u_ie_port.ie_out_data[94]$_DFFE_PP_/D
               from (432, 0) port
               to   (433, 3) force_strip
    6    11.5  nl_rx_data[54] -> u_link_rx.rx_data_q[54]$_DFF_P_/D
               from (388, 329) port
               to   (389, 324) link_strip
    7    11.6  nl_peer_up -> u_link_rx.peer_up_q$_SDFF_PP0_/D
               from (353, 329) port
               to   (379, 322) link_strip
    8    11.8  nl_rx_data[31] -> u_link_rx.rx_data_q[31]$_DFF_P_/D
               from (388, 329) port
               to   (388, 323) link_strip
    9    11.8  ie_out_ready -> u_ie_port.ie_out_data[103]$_DFFE_PP_/D
               from (432, 0) port
               to   (431, 4) force_strip
   10    11.8  nl_rx_data[10] -> u_link_rx.rx_data_q[10]$_DFF_P_/D
               from (384, 329) port
               to   (385, 322) link_strip
   hold paths, corner FF, func mode, sign-off's parasitics (FF.spef); slack in ps; places in um (x, y) with their region
    1     4.3  u_link_rx.u_halo_buffer.g_entry[7].value[17]$_DFF_P_/QN -> u_link_rx.u_halo_buffer.g_entry[1].value[75]$_DFF_P_/SI
               from (261, 155) band
               to   (260, 158) band
    2     5.1  u_merge.g_fifo[4].u_fifo.g_entry[2].value[79]$_DFF_P_/QN -> u_merge.g_fifo[4].u_fifo.g_entry[1].value[79]$_DFF_P_/SI
               from (330, 158) band
               to   (330, 158) band
    3     5.5  u_merge.g_fifo[5].u_fifo.g_entry[2].value[10]$_DFF_P_/QN -> spare_18_flop_a/SI
               from (336, 132) band
               to   (333, 138) band
    4     5.5  u_link_rx.u_halo_buffer.g_entry[7].value[11]$_DFF_P_/QN -> u_link_rx.u_halo_buffer.g_entry[5].value[17]$_DFF_P_/SI
               from (265, 159) band
               to   (262, 155) band
    5     5.5  u_link_rx.rx_data_q[117]$_DFF_P_/QN -> spare_59_flop_a/SI
               from (332, 323) link_strip
               to   (372, 327) link_strip
    6     5.6  u_merge.g_fifo[2].u_fifo.g_entry[4].value[6]$_DFF_P_/QN -> u_merge.g_fifo[2].u_fifo.read_select[4]$_SDFFE_PP0P_/SI
               from (341, 214) band
               to   (344, 209) band
    7     5.6  u_force_store.write_index[8]$_DFF_P_/QN -> u_force_store.capture_index[8]$_DFF_P_/SI
               from (387, 183) band
               to   (387, 184) band
    8     5.6  u_link_rx.u_force_buffer.g_entry[0].value[104]$_DFF_P_/QN -> u_link_rx.u_force_buffer.g_entry[4].value[22]$_DFF_P_/SI
               from (563, 118) link_logic
               to   (561, 117) link_logic
    9     5.7  u_merge.g_fifo[2].u_fifo.g_entry[3].value[2]$_DFF_P_/QN -> u_merge.add_index[10]$_DFF_P_/SI
               from (341, 204) band
               to   (342, 201) band
   10     5.8  u_merge.g_fifo[2].u_fifo.g_entry[7].value[20]$_DFF_P_/QN -> u_merge.reduce_carry[45]$_DFF_P_/SI
               from (349, 201) band
               to   (349, 198) band

Release 1.1
-----------

The ten worst setup paths at SS and hold paths at FF of release 1.1's top (run
11K, final DEF md5 848b1c9b), functional mode, timed on sign-off's parasitics
of that layout (its run of 12-25 05:54 to 06:07, ``--only
slack,clocks,electrical,ir,routing``), as written by ``make worst-paths-top
TOP_WORST_SIGNOFF=<that run's folder>`` (``flow/scripts/worst_paths.tcl``).
Sign-off's own worst figures on that layout are setup +10.46 ps at SS, from
the input ``ie_out_ready`` to ``u_ie_port.ie_out_data[5]`` in the south
strip, and hold +4.96 ps at FF, the first hold row below. That input path
reads +14.1 ps here (setup row 6): this script times the ports with the
flow's constraints as they stand, and the 3.6 ps between the two readings was
not traced. Places are the centres of the start and end instances (or port
pins) in um from the die's lower left corner, with their region: the band
between the tile rows (bead-store SRAMs west, force-store SRAMs east, and the
top's logic), the port-register strips (``link_strip`` on the north edge,
``home_strip`` and ``force_strip`` on the south edge), ``link_logic`` at the
band's east end, or a tile. The die is 596.9 x 329.4 um.

Setup at SS: the merge's unload register to the pair counter of the register
block (about 215 um west across the band), and the output queue's read
pointer and the engine port's ``ie_out_ready`` to the engine port's output
registers in the south strip.

.. code-block:: text

   setup paths, corner SS, func mode, sign-off's parasitics (SS.spef); slack in ps; places in um (x, y) with their region
    1    11.2  u_merge.reduce_unload$_DFF_P_/QN -> u_registers.pairs[30]$_SDFF_PP0_/D
               from (342, 189) band
               to   (128, 173) band
    2    12.8  u_output.read_pointer$_SDFFE_PP0P_/QN -> u_ie_port.ie_out_data[25]$_DFFE_PP_/D
               from (398, 166) band
               to   (411, 3) force_strip
    3    13.0  u_output.read_pointer$_SDFFE_PP0P_/QN -> u_ie_port.ie_out_data[22]$_DFFE_PP_/D
               from (398, 166) band
               to   (409, 6) force_strip
    4    13.9  u_output.read_pointer$_SDFFE_PP0P_/QN -> u_ie_port.ie_out_data[60]$_DFFE_PP_/D
               from (398, 166) band
               to   (422, 5) force_strip
    5    14.0  u_output.read_pointer$_SDFFE_PP0P_/QN -> u_ie_port.ie_out_data[65]$_DFFE_PP_/D
               from (398, 166) band
               to   (416, 6) force_strip
    6    14.1  ie_out_ready -> u_ie_port.ie_out_data[5]$_DFFE_PP_/D
               from (432, 0) port
               to   (417, 5) force_strip
    7    14.1  u_output.read_pointer$_SDFFE_PP0P_/QN -> u_ie_port.ie_out_data[26]$_DFFE_PP_/D
               from (398, 166) band
               to   (410, 4) force_strip
    8    14.2  u_output.read_pointer$_SDFFE_PP0P_/QN -> u_ie_port.ie_out_data[58]$_DFFE_PP_/D
               from (398, 166) band
               to   (412, 5) force_strip
    9    14.3  ie_out_ready -> u_link_rx.u_force_buffer.read_pointer[1]$_SDFFE_PP0P_/D
               from (432, 0) port
               to   (549, 103) link_logic
   10    14.4  u_output.read_pointer$_SDFFE_PP0P_/QN -> u_ie_port.ie_out_data[109]$_DFFE_PP_/D
               from (398, 166) band
               to   (424, 3) force_strip

Hold at FF: scan links (SI pins) between neighbouring registers of the
merge's FIFOs, the bead store's write word and the link's halo buffer, in
the band, each a few um long.

.. code-block:: text

   hold paths, corner FF, func mode, sign-off's parasitics (FF.spef); slack in ps; places in um (x, y) with their region
    1     5.0  u_merge.g_fifo[2].u_fifo.g_entry[1].value[75]$_DFF_P_/QN -> u_merge.g_fifo[2].u_fifo.g_entry[2].value[75]$_DFF_P_/SI
               from (354, 217) band
               to   (354, 216) band
    2     5.6  u_merge.g_fifo[2].u_fifo.g_entry[1].value[63]$_DFF_P_/QN -> u_merge.g_fifo[2].u_fifo.g_entry[2].value[63]$_DFF_P_/SI
               from (361, 222) band
               to   (361, 219) band
    3     5.9  u_merge.g_fifo[7].u_fifo.credit_return$_SDFF_PP0_/QN -> u_bead_store.write_word[106]$_DFF_P_/SI
               from (261, 183) band
               to   (261, 182) band
    4     5.9  u_link_rx.u_halo_buffer.g_entry[6].value[108]$_DFF_P_/QN -> u_link_rx.u_halo_buffer.g_entry[0].value[93]$_DFF_P_/SI
               from (262, 163) band
               to   (264, 169) band
    5     6.0  u_merge.g_fifo[2].u_fifo.g_entry[6].value[10]$_DFF_P_/QN -> u_merge.g_fifo[2].u_fifo.g_entry[5].value[10]$_DFF_P_/SI
               from (357, 217) band
               to   (358, 218) band
    6     6.0  u_merge.g_fifo[6].u_fifo.g_entry[0].value[63]$_DFF_P_/QN -> u_merge.g_fifo[6].u_fifo.g_entry[7].value[63]$_DFF_P_/SI
               from (325, 160) band
               to   (325, 159) band
    7     6.1  u_merge.g_fifo[7].u_fifo.g_entry[4].value[72]$_DFF_P_/QN -> u_merge.g_fifo[7].u_fifo.g_entry[3].value[26]$_DFF_P_/SI
               from (341, 133) band
               to   (341, 138) band
    8     6.1  u_merge.g_fifo[5].u_fifo.g_entry[1].value[23]$_DFF_P_/QN -> u_merge.g_fifo[5].u_fifo.g_entry[5].value[19]$_DFF_P_/SI
               from (362, 142) band
               to   (364, 141) band
    9     6.2  u_merge.g_fifo[3].u_fifo.g_entry[0].value[36]$_DFF_P_/QN -> u_merge.add_value[51]$_DFF_P_/SI
               from (374, 203) band
               to   (374, 197) band
   10     6.2  u_merge.g_fifo[5].u_fifo.g_entry[2].value[20]$_DFF_P_/QN -> u_merge.g_fifo[5].u_fifo.g_entry[0].value[20]$_DFF_P_/SI
               from (363, 142) band
               to   (364, 142) band

Run 11H, release 1.1's first build (final DEF 0b17ad9c), had the same kinds
of paths at the top of both lists: setup +9.5 ps on the merge's unload
register to ``u_registers.pairs[30]``, hold +4.8 ps on an SI link of the
merge's FIFOs.
