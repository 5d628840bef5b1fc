r05: first pass with the bands, the pipelined pop and sign-off's RC
==================================================================

This run took a clean checkout (commit e3549a7) through ``make signoff THREADS=8`` in an empty build folder. It was the first pass with the pipelined deskew pop (35,921 logic cells, 38,422 with buffers and ties), the outline fixed as numbers, placement regions for the plan's bands, layer RC fitted to sign-off's extraction, the resized clock trunks and a buffer at every SRAM ``dout1`` pin. It was stopped after global routing, because the router left 509 overflowing edges and the core clock 5.1 ns short.

Placement and clock trees
-------------------------

Global placement took 18 minutes at eight threads. With the fitted RC the placement estimates are slower than in r02 and r03, which used the platform's nominal values, so the ideal-clock figures are not comparable with theirs:

.. code-block:: text

   slack core_clk -1.618 ns at g_slice[5].u_queue/write_data[6]$_DFFE_PP_/DE      (global placement)
   slack hclk -3.118 ns at u_regs/hrdata[6]$_DFF_PN0_/D
   slack core_clk -1.578 ns at g_slice[2].u_fifo/keep_q$_DFF_PN0_/D               (detailed placement)
   slack core_clk 0.005 ns at g_slice[5].u_queue/write_data[6]$_DFFE_PP_/DE       (after the trees and repair)
   slack hclk 0.016 ns at u_regs/hrdata[15]$_DFF_PN0_/D

The worst path at detailed placement runs from lane 7's pop register through its effective-head select, across to the deskew and back to lane 2's keep register (13.63 ns against 12.05 ns required). Half of it was unsized logic (an ``inv_1`` driving 0.10 pF), which the repair after the clock trees took up: every clock met after it, with hold at +0.10 ns. The trees reached 8 core taps and 41 leaves for 3,004 core sinks, and five passes of balancing added 367 delay cells over the three clocks.

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            577436        314560           54.48%             3 /  1 / 119
   met2            602478        257145           42.68%             1 /  2 / 54
   met3            652442        301051           46.14%             5 /  0 / 303
   met4            409179        102107           24.95%             1 /  2 / 33
   Total          2241535        974863           43.49%            10 /  5 / 509
   slack core_clk -5.127 ns at g_slice[7].u_fifo/keep_q$_DFF_PN0_/D

The router ran all 50 extra iterations (19 minutes) and left 509 overflowing edges. Of the 448 spots in ``reports/congestion.rpt``, 381 are horizontal, all in the north band (y from 700 to 987 um) between x = 1 and 4.5 mm, and the nets through them are mostly the crossbar's broadcast buffers (``u_xbar``) and ``lane_write_data``. The north band then held 0.499 mm2 of cells in 1.614 mm2 (31%) and the south band 0.121 mm2 in 1.763 mm2 (7%), so the band was short of horizontal tracks, not of area: every lane's 33-bit write bus runs along the strip to all eight bank muxes, about 264 wires across the middle, on top of the slices' own wiring. The detours raised the pop path to -5.1 ns.

Fix
---

The macro row was moved 89.76 um (33 rows) south, so that its centre lies 77.33 um south of the middle of the strip. The north band grows from 269 um to 358.7 um, a third more horizontal tracks, and the south band keeps 204 um for the read side, the registers and the packer. The SRAMs' top edges stay 0.80 um above a multiple of 6.9 um. The floorplan check holds the row at the planned offset. Run r06 repeats the whole run with this floorplan.

Not done in this run: detailed routing, the closing ECO, the views and the sign-off run.
