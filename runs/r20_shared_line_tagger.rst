Run r20: the first layout of the line-count matching, with one shared tagger, stopped after global routing
=========================================================================================================

A clean checkout of commit a20fa75 was taken through ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in an empty build folder. Its RTL matches each lane's first words on the lane's count of lines since its frame start, with the counts, the matching and the tag of all eight lanes in one shared ``brg_line_tagger`` of 2,009 cells in synthesis (41,098 cells for the block). The run was stopped during the repair that follows global routing, and its logs were read from the run's build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack at 12.0 ns, slow corner
     - other
   * - detailed placement (``3_3_dplace``)
     - rx_clk -1.695 ns at ``g_slice[7].u_fifo/g_row[14].row_q[20]`` (a tag bit), core_clk -1.045 ns
     - 3,891 repeaters, 776 of them between columns (run r19: 3,506 and 477)
   * - clock tree and repair (``4_1_cts``)
     - rx_clk +0.045 ns, core_clk +0.015 ns
     -
   * - global routing, before repair (``5_1_groute``)
     - rx_clk -4.110 ns at ``g_slice[4].u_fifo/g_row[2].row_q[14]`` (the late mark), core_clk -1.319 ns, total -579.68 ns
     - overflow 375 (12 horizontal, 7 vertical at most), 8,655,284 um of wire against 7,417,079 um in run r19

The worst rx path at detailed placement starts at lane 7's ``push_frame_start_q``, runs through about 5 ns of placer buffers to the tagger, 8 ns of matching logic in it, and 5.4 ns of buffers back to lane 7's FIFO row. Every lane's push registers and every lane's tag met in one block, so each tag crossed the strip twice within one ``rx_clk`` cycle. The RTL of commit 8798dd6 moves the count, the match and the tag of each lane into a line counter in the lane's slice and leaves only the window state in the shared tagger (run r21).
