r03: placement regions for the plan's bands
===========================================

Run r02 left the lane slices wherever timing-driven placement pulled them, in the middle three fifths of the strip, and the packer mid-strip. This run tried placement regions built by script from the macro row: one region for each lane slice's front end, skew FIFO and reorder queue in the north band above its bank, one for the reader, gather and packer in the east third of the south band, and one for the register block at the west end, with the netlist, floorplan and settings of r02 (``build/run03``).

With every lane slice held above its bank, global placement missed the core clock by 1.07 ns with ideal clocks (total -39.1 ns), and detailed placement left -0.14 ns on the core and -1.22 ns on ``hclk``:

.. code-block:: text

   slack core_clk -1.074 ns at g_slice[7].u_fifo/head[9]$_DFFE_PP_/DE      (global placement)
   slack core_clk -0.139 ns at g_slice[7].u_fifo/head[9]$_DFFE_PP_/DE      (detailed placement)
   slack hclk -1.220 ns at u_regs/hrdata[9]$_DFF_PN0_/D

The worst path is the deskew's pop: the decision gathers the heads of all eight skew FIFOs, which now lie up to 5.5 mm apart, and returns to the head register of each FIFO within one core cycle. The global placer treats every region as a fence and counts the channels' soft blockages against each region's free area, which made the first trials diverge (GPL-0305), so the region step removes the channel rows and blockages while the regions exist and restores them after global placement. Three variants followed:

.. list-table::
   :header-rows: 1

   * - variant
     - core_clk (ns)
     - hclk (ns)
     - overflow, usage
     - global-route wirelength
   * - r02, no regions
     - +0.779
     - +1.353
     - 0, 25.0%
     - 4.91 m
   * - slices held, channels open
     - -0.139
     - -1.220
     - 23,770, 37.3%
     - 7.30 m
   * - slices, packer and registers held, crossbar free
     - +1.193
     - +2.759
     - 47, 32.8%
     - 6.42 m
   * - as above, each bank's crossbar mux and write register held with its slice
     - -0.313 (``ppi_ready[1]`` to ``u_read``)
     - +2.057
     - 2, 38.5%
     - 7.33 m

With the crossbar free it bunches mid-strip, and most overflow spots lie there and along the macros' north face. Holding each bank's crossbar mux and write register with its slice, as the plan describes, cut the overflow to two spots on bank 4's north face and halved the routing time, at the cost of 50% more wire. A trial repair closed the last variant's core miss with one resize.

None of these trials was routed in this session, and the region step is not in the committed flow, which places as r02 did. The deskew's pop across the whole strip stays the tightest core path with the slices held in their bands (from -0.14 to +1.19 ns across the variants), so the next step is to register the pop per lane, which is an RTL change and needs an architecture review after the RTL freeze.
