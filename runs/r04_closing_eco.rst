r04: closing ECO on the routed database of r02
==============================================

The ECO stage (``flow/eco.tcl``) read the routed database of r02 with the parasitics that sign-off had extracted for it (``build/signoff/run02/parasitics``, slow and fast), so that it repaired against the same figures that sign-off judges. It balanced the clock leaves once more on those parasitics, repaired setup at the slow corner and hold at the fast corner with a 0.1 ns margin, legalized only new and resized cells, destroyed the wires of every net whose pins changed or moved, and routed those nets again incrementally, with rounds of diode insertion until no antenna violation was left.

.. list-table::
   :header-rows: 1

   * - figure
     - before (r02 final)
     - after (7_eco)
   * - core_clk setup, slow corner (ns)
     - -0.386 (sign-off parasitics)
     - +0.064 (flow extraction)
   * - hclk setup (ns)
     - +0.200
     - +0.217
   * - hold, fast corner (ns)
     - +0.030
     - +0.030
   * - delay cells added by balancing
     -
     - 229
   * - hold buffers
     -
     - 69
   * - nets routed again
     -
     - 493
   * - router violations
     - 0
     - 0
   * - antenna nets
     - 1
     - 0

The balancing pass found core register groups whose mean arrival spread from 5.58 to 6.22 ns at the slow corner and added delay cells to bring the early ones toward the latest. A second variant of the ECO (``7_eco_rd``) ran ``repair_design`` on sign-off's parasitics before any edit, to take up the 1.5 ns slew misses: it found 166 nets over the slew limit and 29 over capacitance, resized 108 cells and added 28 buffers.

That variant lost timing: ``repair_design`` placed weak buffers on long edited nets, and with them the core missed setup by 1.706 ns at the slow corner (165 endpoints), while 442 pins still exceeded the slew limit, now mostly at antenna diodes on the new wires (``build/signoff/run02rd``). The plain ECO (``7_eco``) was kept.

Sign-off of the ECO database
----------------------------

The whole sign-off of ``7_eco`` (``build/signoff/run02eco``, 45 minutes on eight cores, with ``--record``) confirmed the repair: setup at the slow corner rose from -0.386 ns to -0.031 ns, with 2 endpoints left (total -0.037 ns), the antenna check passed, and structure and crossings passed with the completed configuration. The slew and capacitance misses were unchanged (2,816 pins over 1.5 ns at the slow corner), because this ECO does not run ``repair_design``. The project's clock report on ``7_eco`` measured a core-domain skew of 0.680 ns at the slow corner, 0.411 ns at typical and 0.321 ns at fast, within the 0.7 ns limit, where the unbalanced routed layout of r02 had 1.03 ns.

Its last line was ``SIGNOFF FAIL dalea_brg (not signed off): 26 passed; failed: antenna, record; open: slack, electrical``. The two failures were pending rows under which nothing failed any more (the antenna net and the missing record), which were then removed. Every other failure of this run stands on the pending list, but no run has been made since to show that verdict. Hold was +0.057 ns at the fast corner, IR drop 0.81% and power 144.2 mW.

What is left is a slew repair that buffers the crossbar broadcast nets with wire parasitics in hand, before detailed routing, so that the closing ECO only has to take up the last tens of picoseconds.
