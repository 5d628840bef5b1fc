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

The check lines of that run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 53 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  crossings    9 of 9 items passed, 147 s
   FAIL  antenna      1 of 2 items passed, 250 s
   PASS  parasitics   3 of 3 items passed, 283 s
   OPEN  electrical   9 of 19 items passed, 284 s
   PASS  corners      12 of 12 items passed, 288 s
   PASS  placement    4 of 4 items passed, 288 s
   OPEN  slack        41 of 42 items passed, 289 s
   PASS  grid         7 of 7 items passed, 356 s
   PASS  power        5 of 5 items passed, 510 s
   PASS  constrained  19 of 19 items passed, 514 s
   PASS  clocks       22 of 22 items passed, 515 s
   PASS  exceptions   3 of 3 items passed, 515 s
   PASS  sdc          24 of 24 items passed, 515 s
   PASS  routing      6 of 6 items passed, 520 s
   PASS  macros       7 of 7 items passed, 555 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  gatesim      22 of 22 items passed, 748 s
   PASS  rtl          7 of 7 items passed, 826 s
   PASS  mutants      2 of 2 items passed, 891 s
   PASS  lvs          10 of 10 items passed, 1081 s
   PASS  drc          3 of 3 items passed, 1716 s
   N/A   levels       no macro is a hardened block with a gds a
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s

What is left is a slew repair that buffers the crossbar broadcast nets with wire parasitics in hand, before detailed routing, so that the closing ECO only has to take up the last tens of picoseconds.
