Worst paths of the release 1.1 top
==================================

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
