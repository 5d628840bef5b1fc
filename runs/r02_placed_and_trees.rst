r02: floorplan, placement and clock trees on the sized netlist
==============================================================

The netlist of r01 (``REORDER_DEPTH`` 14, 35,216 logic cells after the last RTL fixes) was taken through the project's stages into ``build/run02`` at four threads, and through the clock trees and their repair at eight.

Floorplan and placement
-----------------------

The floorplan script read the macro width from the LEF (683.1 um) and built a core of 6003.00 x 979.20 um: eight macros, seven channels and two end channels of 59.8 um. The height came from 46% utilization. The die is 6022.32 x 995.52 um, an aspect ratio of 6.05, and the eight banks stand in orientation FS in lane order. Taps, scan flops and placement buffering brought the placed utilization to 49%. Every stage database passed the approved-cell proof (87,977 instances of 148 kinds at detailed placement, taps and fill cells included).

With ideal clocks at the slow corner the placed design met every clock:

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup slack (ns)
     - endpoint
   * - core_clk
     - +0.78
     - ``u_packer/ppi_valid[3]`` (from ``ppi_ready``, 5.8 ns input budget)
   * - hclk
     - +1.35
     - ``u_regs/peak_q[1]`` recovery
   * - rx_clk
     - +6.06
     - ``u_sync_core_alive/stage1_q``

The global-route estimate showed no overflow at 25% usage (``reports/congestion.rpt``).

The placer did not keep the plan's bands. At a density of 0.40 it drew the logic of all eight lane slices into the middle three fifths of the strip, above and below banks 1 to 6, and put the packer mid-strip in the south band (``doc/images/placed.png``). The crossbar broadcast from every lane to every bank and the gather from every bank to the packer pull toward the middle. Timing and congestion were met this way, so the run went on. Placement regions that hold each lane slice above its bank and the packer in the east third are tried in r03.

Clock trees
-----------

``flow/cts.tcl`` built the planned structure: a spine from the ``core_clk`` pin to the middle of the strip, a symmetric tree to eight taps and local trees below each tap, an H-tree for ``rx_clk`` and a local tree for ``hclk``. After the SDC was sourced again with the built tree, repair left every clock positive at the slow corner (core_clk +0.21 ns, hclk +0.16 ns, rx_clk +6.05 ns) and hold at least +0.10 ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival (ns)
     - skew with derates (ns)
     - largest clock pin slew (ns)
   * - core_clk
     - slow
     - 5.79
     - 0.686
     - 0.192
   * - core_clk
     - typical
     - 3.43
     - 0.408
     -
   * - core_clk
     - fast
     - 2.43
     - 0.294
     - 0.099
   * - rx_clk
     - slow
     - 4.14
     - 0.610
     - 0.141
   * - hclk
     - slow
     - 3.82
     - 0.497
     - 0.179

The core skew passes the 0.7 ns limit with only 14 ps to spare at the slow corner, and the insertion delay is high (3.6 ns to the taps), because the spine and the tree are sized for a strip of 6 mm while most sinks sit in its middle.

A fault of the tree script was found when the netlist was read back: each new clock buffer and its output net had the same name, which Verilog does not allow, and Yosys stopped on the written netlist. The finishing stage now renames such nets, and the tree script names its nets apart from their buffers.

Routing and the first whole sign-off
------------------------------------

Global routing on met1 to met4 left no overflow (usage 34% on met1, 25% on met2, 33% on met3, 8% on met4). Its repair against global-route parasitics took the core from -1.80 ns to -0.23 ns. Detailed routing with eight threads converged in six iterations (39,963, 13,458, 11,791, 987, 54, 1 and 0 violations), and three rounds of diode insertion and rerouting left one net over its antenna ratio. The first streaming of the GDS failed (``Cannot determine format from filename``, because the temporary file ended in ``.part``); the file is now written as ``.part.gds`` and renamed.

The whole sign-off (``build/signoff/run02``, 45 minutes on eight cores, of which 34 in DRC) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl
     - pass (coverage 99.6% of lines and 98.6% of branches, 26 of 30 mutants and 18 of 20 in control)
   * - placement, macros, grid, routing, power, ir, drc, lvs
     - pass (0 router markers, 0 DRC markers, IR drop 0.81%, 143.6 mW)
   * - corners, parasitics, clocks, sdc, constrained, exceptions, goals
     - pass (port registers 0.298 ns from the mean arrival, clock pin slew 132 ps at typical)
   * - structure, crossings
     - fail: six AHB inputs that are not decoded and the crossing entries were not yet listed. Both pass after the configuration gained them (``build/signoff/xing2``).
   * - slack
     - fail: setup -0.386 ns at the slow corner, 47 endpoints, from ``g_slice[7].u_fifo/head`` to ``g_slice[7].u_fifo/read_binary_q``
   * - electrical
     - fail: 2,799 pins over the 1.5 ns slew limit at the slow corner, worst 3.37 ns on crossbar buffers placed in global placement (``u_xbar/place10848``), and the read data pin ``dout1[7]`` of bank 4 at 31.9 fF against 27.6 fF
   * - antenna
     - fail: one net at ratio 10,569 against 10,451 on met3, into ``g_slice[1].u_bank/read_data[1]``
   * - record
     - fail: no recorded figures yet

The setup miss is the deskew's round trip: the pop decision gathers all eight FIFO heads in the middle of the strip and returns to the FIFO of lane 7, whose read side sits at the east end of the lanes' cluster. The slew misses come from buffer trees that placement built on the crossbar broadcast, which the flow's repair judged with its own, lower RC. Both are taken up by the closing ECO (r04), which repairs against sign-off's own parasitics.

The project's clock report on the routed layout measured a core skew of 1.03 ns at the slow corner (0.58 at typical, 0.37 at fast), against 0.686 ns estimated after the tree. The registers under the two outer taps that carry few sinks (taps 0 and 6) arrive about 0.4 ns after those in the middle, so the spread comes from the leaf trees, not from the trunk, whose tap latencies agree within 23 ps.
