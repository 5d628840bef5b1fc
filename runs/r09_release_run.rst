r09: release 1.0
================

A clean checkout of commit 27706fc was taken through ``make signoff THREADS=12`` in an empty build folder, in 122 minutes. Logs and reports named below are relative to that build folder. The command builds every stage from synthesis to the closing ECO, extracts the final layout with sign-off before the ECO, writes and compares the views, checks the power feed points, runs ``signoff run`` with ``--record`` (``signoff/pending`` held two rows, so not ``--release``) and then the project's own checks. Against r06 the flow plans repeaters on the nets that cross the strip, repairs slew with a 20% margin at global routing with the scan enable released, and closes with an ECO that pads the early end of the core clock, repairs setup with a 0.2 ns margin and adds diodes in four rounds of its own (``runs/r07_repeaters_and_eco.rst``).

Every stage reproduced the run that predicted it, line for line in the logs compared: global placement and stitching those of r06, detailed placement to detailed routing those of r07 and r08, and the ECO that of r08e.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figures
   * - synthesis to scan flops
     - 1.7
     -
   * - global placement
     - 17.3
     -
   * - scan stitching, repeaters, detailed placement
     - 1.1
     - 300 nets with repeaters, 2,366 repeaters for 1,927 placer buffers
   * - clock trees and repair
     - 2.6
     - 103 hold buffers
   * - global routing
     - 8.4
     - 0 overflow at 36.81%, core_clk +0.021 ns, 30 nets over the antenna ratio, 14,796 diodes
   * - detailed routing
     - 17.6
     - 0 violations, 214 nets over the antenna ratio
   * - final database
     - 0.9
     - core_clk -0.174 ns, 1 pin over the slew limit (flow extraction)
   * - sign-off's extraction and the closing ECO
     - 30.3
     - 149 balancing cells, 304 of 584 early registers padded, 6 cells upsized, 13 hold buffers; antenna rounds 217, 27, 7 and 1 nets
   * - views, model comparison, feed point check
     - 9.5
     - 
   * - ``signoff run``
     - 30
     - DRC 27 minutes of it
   * - the project's own checks
     - 3.2
     -

Sign-off
--------

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 228 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst antenna_diode_96/DIODE 1.664 ns (at most 1.5), repeater_866/A 1.664 ns (at most 1.5)
           fail slew/shift/ss_100C_1v60: 5 pins over; worst antenna_diode_96/DIODE 1.664 ns (at most 1.5), repeater_866/A 1.664 ns (at most 1.5)
   PASS  slack        42 of 42 items passed, 230 s
   OPEN  antenna      0 of 1 items passed, 232 s
           fail nets: 1 nets break an antenna rule: repeater_net_1705 on met3 at u_xbar/_3269_/A0 (ratio 9777.81, at most 2947.76)
   PASS  clocks       22 of 22 items passed, 371 s
   PASS  ir           2 of 2 items passed, 463 s
   PASS  lvs          10 of 10 items passed, 986 s
   PASS  drc          3 of 3 items passed, 1646 s
   SIGNOFF OPEN dalea_brg (not signed off): 26 passed; open: antenna, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: design, size, structure, equiv, crossings, bench, grid, placement, coverage, parasitics, corners, macros, power, constrained, exceptions, sdc, gatesim, routing, rtl, mutants and goals. ``lock`` is not applicable in a checkout outside the project's own folder, and ``record`` wrote ``runs/signoff.csv`` from this run. The two open items match their rows in ``signoff/pending`` in count and worst figure. The antenna row names the pin and layer differently: it was written from the flow's antenna report of r08e, whose first lines for the net are another pin's, and sign-off reports the net at ``u_xbar/_3269_/A0`` on met3. Both rows were rewritten after the run in sign-off's terms, with the figures of this run.

The project's own checks all passed (``build/pnr/signoff/summary.txt``): approved cells at every stage (481,050 instances of 170 kinds in ``7_eco``), floorplan bands, clock report, scan shift through every chain, views, four-state and read latency. The feed point check passed with 144 points, and its bad input was rejected when run afterwards on the same build.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r08
     - r09
   * - setup, func ss (ns)
     - +0.022
     - -0.118
     - +0.164
   * - hold, func ff (ns)
     - +0.084
     - +0.096
     - +0.093
   * - pins over 1.5 ns slew at ss
     - 411
     - 0
     - 5
   * - pins over capacitance
     - 19
     - 0
     - 0
   * - nets over the antenna ratio
     - 252
     - 8
     - 1
   * - core skew with derates at ss (ns)
     - 0.703
     - 0.649
     - 0.649
   * - core mean insertion at ss (ns)
     - 5.06
     - 
     - 5.00
   * - antenna diodes in the netlist
     - 20,462
     -
     - 15,066
   * - cell area (um2)
     - 677,048
     - 680,665
     - 680,693
   * - wire length (m)
     - 5.93
     - 5.83
     - 5.83
   * - power (mW)
     - 145.6
     - 145.7
     - 145.7
   * - IR drop, worst rail
     - 0.75%
     - 0.74%
     - 0.74%

Not checked in this run: the hold paths of the view sessions in OpenSTA (see the integration notes). CI was run afterwards on commit d2cf2cc, which adds only documents and the rewritten pending rows to the release commit, and passed in 24 minutes 49 seconds.
