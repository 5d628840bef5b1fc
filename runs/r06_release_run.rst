r06: first release attempt
==========================

A clean checkout at commit fa5c3d3 was taken through ``make signoff THREADS=12`` in an empty build folder. Logs and reports named below are relative to that build folder. The command builds every stage from synthesis to the closing ECO, extracts the final layout with sign-off before the ECO, writes the views, runs ``signoff run`` with ``--record`` (and ``--release``, since ``signoff/pending`` was empty) and then the project's own checks. The design is that of r05 with the macro row 89.76 um further south, its centre 77.33 um south of the middle of the strip.

Placement and clock trees
-------------------------

With the taller north band the ideal-clock figures at placement improved on every clock against r05 (same netlist, same RC):

.. list-table::
   :header-rows: 1

   * - stage
     - r05 core_clk (ns)
     - r06 core_clk (ns)
     - r05 hclk (ns)
     - r06 hclk (ns)
   * - global placement
     - -1.618
     - -0.583
     - -3.118
     - -0.476
   * - detailed placement
     - -1.578
     - -0.539
     - -0.960
     - -0.448
   * - after the trees and repair
     - +0.005
     - -0.004
     - +0.016
     - +0.164

The worst core path after the trees is now ``u_deskew/decision_q[16]``, inside the deskew, and no longer the lanes' pop registers. Global placement took 14 minutes at twelve threads. The trees reached 8 core taps and 41 leaves for 3,004 core sinks; 341 delay cells were added in four passes of balancing, and 99 hold buffers in the repair.

Routing
-------

.. code-block:: text

   met1            577727        267096           46.23%             0 /  0 /  0
   met2            602476        207848           34.50%             0 /  0 /  0
   met3            653629        280496           42.91%             0 /  0 /  0
   met4            409174         85710           20.95%             0 /  0 /  0
   Total          2243006        841150           37.50%             0 /  0 /  0
   slack core_clk -0.396 ns at g_slice[7].u_queue/pair_index_q[9]$_DFFE_PP_/D    (end of the global stage)
   worst slack min 0.10

Global routing found no overflow at 37.5% usage, against 509 overflowing edges at 43.5% in r05, and took 1 minute 19 seconds against 19 minutes. Its repair against the global-route estimate left core_clk at -0.396 ns (total -1.07 ns), hold at +0.10 ns and every SRAM input at or below 0.50 ns of slew (279 buffers at the SRAM pins).

Detailed routing converged to 0 violations in 12 minutes and left 249 nets over their antenna ratio. Each round of diodes that followed was a whole detailed route again (50,562 violations at the start of the first, 61,184 at the fourth), 13 to 20 minutes each, and four rounds went from 249 nets to 118, 98 and 117. Most of the nets left already had a diode from the repair at global routing (GRT-0243, unable to repair antennas on net with diodes). The run was stopped in the fifth round. The routing stage now leaves the rounds out (commit b81b46a), and the run was resumed from the same checkout with that change: every stage up to global routing was unchanged by content and was kept, and detailed routing was redone.

Closing ECO
-----------

Sign-off extracted ``6_final`` (3 minutes at twelve threads), and the ECO read its slow and fast SPEF:

.. code-block:: text

   slack core_clk -0.439 ns at g_slice[0].u_bank/write_addr_q[4]$_DFFE_PP_/D     (6_final, sign-off's parasitics)
   worst slack min 0.08
   balance pass 1: 241 delay cells
   [INFO RSZ-0051] Resized 17 instances: 17 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 27 hold buffers.
   eco: 401 nets to route again
   slack core_clk 0.022 ns at g_slice[0].u_fifo/keep_q$_DFF_PN0_/D                (7_eco, its own extraction)
   worst slack min 0.08

The ECO's first antenna round rerouted the whole block as well (46,855 violations at its start), so it was stopped, the ECO's rounds were left out too (commit b1717ee) and the ECO was run again. It rerouted the 401 nets it had touched in 6 minutes. Its own extraction, with the kit's max rules and via resistance, gives the final database:

.. list-table::
   :header-rows: 1

   * - figure
     - 6_final
     - 7_eco
   * - setup, core_clk at ss (ns)
     - -0.439
     - +0.022
   * - total negative slack (ns)
     - -1.87
     - 0
   * - hold at ff (ns)
     - +0.08
     - +0.08
   * - pins over the 1.5 ns slew limit at ss
     - 414
     - 411
   * - pins over their capacitance limit
     - 20
     - 19
   * - nets over the antenna ratio
     - 249
     - 252

The slew misses are on the nets of the crossbar broadcast: the reorder queues' write data, the crossbar's buffers (worst 1.77 ns at ``u_xbar/place13050``), the diodes on those nets and the banks' write registers they reach. The routing stage repairs slew on the global-route estimate, and detailed routing lengthens these nets; r04 had 2,816 such pins with the platform's RC. The ECO does not run ``repair_design``, because in r04 it buffered long wires whose parasitics the edits had dropped and lost 1.7 ns of setup. Both items stand in ``signoff/pending`` with these figures.

Sign-off
--------

``signoff run`` on ``7_eco`` (``build/pnr/signoff/run``, 24 minutes at twelve jobs, of which DRC took most) gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 204 s
   OPEN  electrical   15 of 19 items passed, 203 s
           fail slew/func/ss_100C_1v60: 411 pins over; worst u_xbar/place13050/A 1.768 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 19 pins over; worst u_xbar/place13051/X 232.7 fF (at most 198.7)
   OPEN  antenna      0 of 1 items passed, 221 s
           fail nets: 252 nets break an antenna rule: lane_done[6] on met3 at u_line/place12339/A (ratio 1754.41, at most 400.00) ...
   PASS  clocks       22 of 22 items passed, 337 s
   PASS  power        5 of 5 items passed, 367 s
   PASS  ir           2 of 2 items passed, 441 s
   PASS  lvs          10 of 10 items passed, 868 s
   PASS  drc          3 of 3 items passed, 1452 s
   SIGNOFF OPEN dalea_brg (not signed off): 26 passed; open: antenna, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``lock`` check is not applicable in a checkout outside the project's own folder, since the locked files are not beside it. ``record`` wrote ``runs/signoff.csv`` from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (single-cycle pop, slices mid-strip)
     - r06
   * - setup, func ss (ns)
     - -0.031
     - +0.022
   * - hold, func ff (ns)
     - +0.057
     - +0.084
   * - pins over 1.5 ns slew at ss
     - 2,816
     - 411
   * - nets over the antenna ratio
     - 0
     - 252
   * - core mean insertion at ss (ns)
     - 5.81
     - 5.06
   * - logic cells
     - 35,208
     - 35,921
   * - power (mW)
     - 144.2
     - 145.6
   * - IR drop
     - 0.81%
     - 0.75%
   * - wire length (m)
     - 4.20
     - 5.93

The wire grew by 41% because every lane slice is held above its own bank, as the plan asks, and the crossbar broadcast and the deskew's status and pops run along the whole strip.

The project's own checks after sign-off passed (approved cells at every stage, floorplan bands, scan shift, views, four-state, latency) except the clock report, which finds the core-domain skew with derates at 0.703 ns at the slow corner against 0.7 ns (0.457 ns at typical, 0.264 ns at fast). The ECO's balancing pass added 241 delay cells on extracted parasitics, and the spread of the core registers' arrivals is 0.332 ns. Clock-pin slew at typical is at most 126 ps. Mean insertion at ss is 5.06 ns on core_clk, 4.25 ns on rx_clk and 2.45 ns on hclk.

Open
----

- Slew and capacitance on the crossbar broadcast nets (411 and 19 pins). The cause is that these nets are repaired on the global-route estimate and lengthened by detailed routing, and that the ECO runs no ``repair_design``. The next step is ``repair_design`` in the ECO on sign-off's parasitics with the fitted RC, which was not tried on this database.
- Antenna ratios on 252 nets. Diode rounds after detailed routing rerouted the whole block each time and did not converge. The next step is a stronger repair at global routing, where the nets left already have a diode (GRT-0243).
- Core-domain skew with derates of 0.703 ns at the slow corner against 0.7 ns, in the project's clock report. The ECO's balancing pass works to the latest point of each clock, and the spread it left is 0.332 ns. A balancing pass that also trims the earliest points was not tried.
- Not tried in this run: a second closing ECO round, and a release run. Three attempts at each open item have not been made.
