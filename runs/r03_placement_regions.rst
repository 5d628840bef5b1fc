r03: placement regions for the plan's bands
===========================================

Run r02 left the lane slices wherever timing-driven placement pulled them, in the middle three fifths of the strip, and the packer mid-strip. This run tried placement regions built by script from the macro row: one region for each lane slice's front end, skew FIFO and reorder queue in the north band above its bank, one for the reader, gather and packer in the east third of the south band, and one for the register block at the west end, with the netlist, floorplan and settings of r02 (``build/run03``).

With every lane slice held above its bank, global placement missed the core clock by 1.07 ns with ideal clocks (total -39.1 ns), and detailed placement left -0.14 ns on the core and -1.22 ns on ``hclk``:

.. code-block:: text

   slack core_clk -1.074 ns at g_slice[7].u_fifo/head[9]$_DFFE_PP_/DE      (global placement)
   slack core_clk -0.139 ns at g_slice[7].u_fifo/head[9]$_DFFE_PP_/DE      (detailed placement)
   slack hclk -1.220 ns at u_regs/hrdata[9]$_DFF_PN0_/D

The worst path is the deskew's pop: the decision gathers the heads of all eight skew FIFOs, which now lie up to 5.5 mm apart, and returns to the head register of each FIFO within one core cycle. A variant with wider slice regions (``build/run03/t2``) met every clock at placement (core_clk +1.19 ns) but showed 47 overflows in the global-route estimate at 33% usage, and another (``t3``) missed the core by 0.31 ns at the reader.

These trials were not routed in this session, and the region step is not in the committed flow, which places as r02 did. Holding the slices to the plan's bands needs the deskew's pop to be pipelined across the strip. That is an RTL change, which after the RTL freeze needs an architecture change and its review.
