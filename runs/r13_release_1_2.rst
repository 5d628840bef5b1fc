Run r13: release run of release 1.2
===================================

A clean checkout of commit b05d65c was taken through ``make signoff THREADS=12`` in an empty build folder, in a checkout beside the locked limits, so that sign-off's lock check could read them. With ``signoff/pending`` empty, both levels ran sign-off with ``--release`` and compared their figures with ``runs/signoff.csv`` (release 1.1's rows from run r10, the ECO's from run r12). The run took 197 minutes: about 68 to release 1.1's ``7_eco``, 48 for its views, sign-off and own checks, 21 for the ECO at twelve threads, and 60 for the ECO's views, sign-off and own checks. Logs and reports named below are relative to the run's build folder.

Release 1.1
-----------

The flow rebuilt release 1.1's database in 68 minutes, to the closing ECO's ``7_eco``. Its DEF and Verilog netlist are byte for byte those of run r11, and its SPEF differs only in the date line. The closing ECO met ``DRT-1231`` once, at ``u_cfg/slot_settings[98]``, the cell of r10 and r11, and completed on its retry. The views were written with the flow of this commit, so release 1.1's timing models now carry the derated timing and pass the comparison (``build/pnr/reports/views_compare.rpt``). Sign-off (``build/pnr/signoff/signoff.log``):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dalea_brg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every one of the project's own checks passed (``build/pnr/signoff/summary.txt``): flow, cell-proof, check-floorplan, clock-report, scan-shift, check-views, fourstate and latency.

Release 1.2
-----------

The patched copy was synthesized (38,495 cells) and its difference with release 1.1's netlist gave 64 ``and2_1`` and 5 ``clkbuf_1`` in the fan-in of ``ppi_data`` (``build/eco/netlist_diff.txt``). The layout ECO took 21 minutes and printed the same lines as in r12, and its DEF and Verilog netlist are byte for byte those of r12:

::

   eco gates: 64 gates on 133 nets, 5112 fill cells cleared, largest gate to port buffer distance 2.8 um
   eco gates: 12 nets of cells beside the gates routed again
   eco antenna round: 19 diodes on 16 nets
   eco antenna round: 2 diodes on 1 nets
   eco antenna round: no violation
   eco cost: worst slack through the gates 3.155 ns setup, 0.336 ns hold, 0 pins missing

The pop path had +0.034 ns in the ECO's report before the change (``8_eco_gates.log``, on release 1.1's flow extraction) and after it (``8_eco_cost.log``, on the ECO's own extraction), and +0.0336 ns in sign-off at both levels. The ECO met no pin without an access point. Sign-off of the ECO's configuration (``build/eco/pnr/signoff/signoff.log``):

::

   PASS  frozen       6 of 6 items passed, 304 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dalea_brg-eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen figures were 64 cells added, 0 removed, 0 resized, 0 moved and 144 nets routed again, against goals of at most 69, 0, 0, 0 and 200. Equivalence with the patched synthesis proved 112 outputs and 11,640 registers. The bench, coverage (99.6% of lines, 98.6% of branches) and mutants (90%, 95% in control) ran on the patched RTL, and the gate-level runs on both netlists of release 1.2. Every one of the project's own checks at the ECO's level passed (``build/eco/pnr/signoff/summary.txt``): flow (with the views and their comparison), cell-proof, clock-report, scan-shift, check-views with its two bad inputs and those of the comparison, fourstate and latency on the patched RTL, and eco-tests, in which the patched four-state check and bench run ``r7`` failed on release 1.1's RTL with their own messages. The floorplan check was not run at the ECO's level (specification, section Functional ECO).

The pictures in ``doc/images`` were made from this run, the routed one from ``8_eco``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r13, ``build/pnr``)
     - release 1.2 (r13, ``build/eco/pnr``)
   * - sign-off
     - PASS, 30 passed
     - PASS, 31 passed
   * - setup, core_clk at ss (the pop path)
     - +0.0336 ns
     - +0.0336 ns
   * - hold, ff
     - +0.100 ns
     - +0.100 ns
   * - worst ``ppi_data`` setup and hold at ss (flow extraction)
     - +3.39 ns, +0.27 ns
     - +3.15 ns, +0.34 ns
   * - logic cells in the synthesized netlist
     - 35,921
     - 35,987
   * - instances in the routed database
     - 479,468
     - 479,560
   * - cell area
     - 688,706 um2
     - 689,158 um2
   * - wire length
     - 6.019 m
     - 6.021 m
   * - power
     - 147.0 mW
     - 147.0 mW
   * - worst IR drop, VGND
     - 0.75%
     - 0.75%
   * - antenna, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
