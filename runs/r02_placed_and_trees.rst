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
