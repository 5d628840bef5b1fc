Run r16: the flow at 12.0 ns on the old RTL, and where global placement spends its time
========================================================================================

Commit 9ea678d builds the layout to the 83.3 MHz grade (``GRADE = 83mhz``, ABC at 12.0 ns), plans the crossbar's repeaters as an ``inv_16`` chain with a tap for each column's loads, and gives the deskew, the write scheduler and line control regions stacked over the middle channel in the north band. Its RTL is still that of run r15. A clean clone of that commit was taken through ``make place THREADS=4``. The same placement was then taken through the detailed step of commit 2b066f9, which adds the planned reset trees and the moves off the router's square edges, and three variants of global placement were timed line by line. Logs named below are in the build folder of the clone.

Placement at 12.0 ns
--------------------

Global placement put every unit in its region (``3_1_gplace.log``):

::

   region deskew: 262 instances, 4.3% of (2639.71, 668.70) to (3382.61, 758.70)
   region sched: 94 instances, 6.6% of (2639.71, 758.70) to (3382.61, 788.70)
   region line: 1167 instances, 19.8% of (2639.71, 788.70) to (3382.61, 908.70)

The detailed step planned the repeaters (``3_3_dplace.log``):

::

   repeaters: 315 nets over 3 or more columns, 8 left to repair with under 2.0 ns of slack, 2040 placer buffers removed, 5014 repeaters added, 2455 of them taps and 419 between columns

.. list-table:: Worst core slack at the slow corner, ideal clocks, placement parasitics (ns)
   :header-rows: 1

   * - stage
     - run r15, 12.8 ns constraints
     - this run, 12.0 ns constraints
   * - global placement
     - -1.510 (``u_read/last_q``), TNS -26.99
     - +0.515 (``u_read/last_q``), TNS 0
   * - detailed placement
     - -0.610 (``u_read/last_q``), TNS -11.24
     - -0.169 (``g_slice[7].u_fifo/pop_q``), TNS -0.43

At 0.8 ns less period the core came out 0.44 ns better after detailed placement. The ``ppi_ready`` path into the reader passed, and the worst path was the pop decision that the RTL of the next commits registers. With the reset trees and the square moves of 2b066f9 on the same global placement, the step gave the same -0.169 ns, moved 44 cells off a square's edge and found 6 without room. The placement's congestion estimate (``reports/congestion.rpt``, global routing with ``-allow_congestion``) gave 7,067 gcells of overflow, at most 11 horizontal and 18 vertical in one gcell, nearly all on met1 and met2, at 38.3% usage. Run r15 did not make this estimate, so there is no figure to compare it with. Its global routing stage ended with no overflow at 38.9% usage.

Repeaters and reset trees on run r15's placement
------------------------------------------------

Before this run, the detailed step was run on a copy of run r15's stitched database (``3_2_scan_stitch``) with the new repeater plan, and timed with placement parasitics at the slow corner. Lane 1's ``write_valid`` reached bank 7's crossbar multiplexer in 3.049 ns against 5.289 ns with r15's ``buf_8`` chain, and the arrival at ``write_data_q[16]/DE`` fell from 9.475 to 7.367 ns, with 5,041 repeaters against 3,474 (2,399 of them taps). In the same way, the planned reset trees gave the recovery and removal slacks of the specification's section Reset distribution at 12.0 ns.

Global placement's time
-----------------------

Global placement took 20 minutes at four threads here and 17.7 minutes at twelve in run r15, so it hardly scales with threads. It was run again with every line of its log timed (the same inputs, four threads):

::

   01:18:56 [INFO GPL-0005] ---- Execute Conjugate Gradient Initial Placement.
   01:18:59 [INFO GPL-0007] ---- Execute Nesterov Global Placement.
   01:19:10 [INFO GPL-1001] Global placement finished at iteration 191
   01:19:11 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   01:19:17         0 |     +0.0% |       0 |       0 |             0 |     40033

The initial and Nesterov placement of all thirteen regions took 15 seconds. The first timing-driven iteration's ``repair_design``, at an overflow of 0.635, had not finished its first report line ten minutes later, when the run was stopped. Nearly all of global placement is therefore that repair, which buffers the crossbar's broadcast and the reset nets before the repeater plan removes most of those buffers again (2,040 in this run).

Two ways round it were tried on the same input:

- Timing-driven placement with its one iteration at an overflow of 0.20 (``-timing_driven_net_reweight_overflow {20}``): the repair started at 01:36:26 and was still running four minutes later. Stopped.
- Placement without ``-timing_driven``: done in 23 seconds, but its slack, with no buffer on any long net, reads -51.9 ns on the core clock. The repeater plan keeps the placer's buffers on every net with less than 2.0 ns of slack, so it planned only 1 net of 318 and left 317 to ``repair_design``, which was still running four minutes later. Stopped.

Neither was adopted. Dropping the timing-driven repair needs a repeater plan that chooses its nets without the placer's slack, and such a plan has not been written, so CI still spends about 18 minutes in global placement.

Not run
-------

No clock tree, routing or sign-off ran on this placement. The placements with the new RTL are those of run r17.
