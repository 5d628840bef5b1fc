r10: a launch repeater for each side, the ECO's access retry and its final round
==============================================================================

Run r09 (release 1.0) ended with two open items: 5 pins over the 1.5 ns slew limit at ss and one net over the antenna ratio. This record holds the cause, the change, and run r10, which took a clean checkout through ``make signoff THREADS=12`` and was resumed three times at the closing ECO after faults in the ECO's own scripts. Figures are quoted from the logs named, in the run's ``build/pnr`` folder.

Cause
-----

On r09's ``7_eco`` with its own extraction (``7_eco.spef``, the slow corner), every repeater net was listed with its worst load slew and the half-perimeter of its pins. The five pins over the limit lie on two nets, ``repeater_net_865`` (``buf_8``, 0.59 pF, 1.664 ns) and the net of ``repeater_225`` (1.539 ns). Both are nets of a repeater beside the driver that fed the chain to the west and the chain to the east at once, so its net ran from one neighbouring column's centroid to the other's. 155 nets had that shape, with half-perimeters of 1.4 to 2.1 mm, and 24 of them were over 1.2 ns; of the other 2,211 repeater nets none was over 1.23 ns. The antenna net ``repeater_net_1705`` is one of them too (``buf_12`` at x = 1,937 um feeding repeaters at 922 and 2,571 um): ``check_antennas -net`` gives a met3 side-area ratio of 9,777.8 at ``u_xbar/_3269_/A0`` against 2,947.8 with its two diodes, from a met3 run of several hundred microns that joins the driver only through met4. The specification said that each repeater drives its column's loads and the next repeater; the script did not do that for the driver's own column.

Change (commit cc4b802)
-----------------------

The repeater beside the driver now takes only the loads of the driver's column. Each side that holds loads gets its own launch repeater beside the driver, and a chain of one repeater at the centroid of each column's loads. Where two repeaters of a chain would stand more than 800 um apart (Manhattan, ``REPEATER_MAX_SPAN``), evenly spaced repeaters go between them. On r09's scan-stitched database the largest half-perimeter of a repeater net fell from 2,134 um to 1,098 um, and none is over 1,200 um (176 before), with 3,351 repeaters (466 between columns) against 2,366. The ideal-clock slack after detailed placement was unchanged (core_clk -0.547 ns against -0.548 ns).

Run r10
-------

A clean checkout of commit 0e47877 (the change above, and ``signoff/pending`` emptied) was taken through ``make signoff THREADS=12`` in an empty build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figures
   * - synthesis to scan flops
     - 2.1
     -
   * - global placement
     - 18.7
     -
   * - scan stitching, repeaters, detailed placement
     - 1.3
     - 300 nets with repeaters, 3,351 repeaters (466 between columns) for 1,927 placer buffers
   * - clock trees and repair
     - 2.6
     - 104 hold buffers, core_clk +0.020 ns
   * - global routing
     - 6.3
     - 0 overflow, core_clk +0.034 ns, 14 nets over the antenna ratio (r09: 30), 12,876 diodes in five passes; no pin over the slew limit at its end (r09: 2)
   * - detailed routing
     - 14.8
     - 0 violations, 179 nets over the antenna ratio (r09: 214)
   * - final database
     - 1.0
     - core_clk -0.047 ns, no pin over the slew limit (flow extraction)
   * - sign-off's extraction for the ECO
     - 1.7
     -

The closing ECO stopped three times on faults of the project's own scripts, and each time the run was resumed in the same folder from the ECO, with the earlier stages' databases kept (their inputs had not changed, so ``make`` did not rebuild them):

.. list-table::
   :header-rows: 1

   * - commit
     - what happened
     - fix
   * - 0e47877
     - the first round's detailed route stopped with ``[ERROR DRT-1231] Pin u_cfg/slot_settings\[98\]$_DFFE_PN0P_/RESET_B does not have access point``; the retry read the pin from the caught error, whose text is only ``DRT-1231``
     - the Makefile reads the cell from the router's log line (b869f7c), and the name is looked up with and without escaped brackets
   * - 613e47a
     - the step stopped with exit code 3 as intended, but the recipe runs under ``-e`` and ended before reading the code
     - the code is read with ``&& status=0 || status=$?`` (c3a4091)
   * - c3a4091
     - the ECO completed: one retry at the same pin (66 nets routed again), 248 balancing cells, 272 of 792 early registers padded, 10 cells upsized, 23 hold buffers, antenna rounds 180, 9, 4 and 2 nets, then 0; no pin over the slew limit; but setup -0.039 ns at ``g_slice[7].u_fifo/keep_q`` (flow extraction), where the repair had reached +0.170 ns on its estimate. Sign-off then stopped with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, because ``signoff/pending`` was empty and the Makefile passed ``--record`` with ``--release``
     - the final round below, and ``--release`` alone once the pending list is empty (919e495)

The worst path of the third attempt runs from ``g_slice[1].u_fifo/head_valid_q`` through ``u_deskew`` to ``g_slice[7].u_fifo/keep_q``, the pop decision. Timed in OpenSTA with the flow's extraction and 5% derates, it was +0.125 ns in ``6_final`` and -0.039 ns after the ECO: the launch clock arrived at 5.258 ns against 5.115 ns, the capture edge at 17.546 ns against 17.149 ns, and the data path took 11.376 ns against 11.226 ns, although the repair had upsized two of its buffers. The repair saw the nets of the balancing cells, the tail padding and the new cells without parasitics (``EST-0027``), and its estimate of +0.170 ns was 0.209 ns off the routed figure. Which of those nets made up the difference was not taken apart. The ECO now extracts its routed layout (``7_eco_round.spef``, the same rules as sign-off), repairs once more on those parasitics without clock edits and with a 0.05 ns setup margin, and runs two more antenna rounds.

Resumed at 919e495 with ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``, the ECO took 35 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - first round
     - ``DRT-1231`` at the same pin in the first attempt (3 minutes), then routed with 66 more nets: 552 cells new, moved or resized, 686 nets routed again
   * - antenna rounds 1 to 4
     - 180, 9, 4 and 2 nets, one diode at each violating pin
   * - extraction
     - core_clk -0.039 ns at ``g_slice[7].u_fifo/keep_q``
   * - final round
     - one pin swap on the pop path (+0.102 ns on the extracted parasitics), 9 hold buffers; 9 cells new or moved, 20 nets routed again
   * - final antenna rounds
     - no violation in either
   * - finish (flow extraction)
     - core_clk +0.034 ns, hold +0.10 ns, no pin over the slew limit, no net over the antenna ratio, 51% utilization

Views, the feed point check and ``signoff run --record`` followed, and then the project's own checks, 77 minutes after the resume in all (ECO 35, views and feed point check 6, sign-off 29, own checks 7):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 163 s
   PASS  electrical   19 of 19 items passed, 416 s
   PASS  slack        42 of 42 items passed, 424 s
   PASS  clocks       22 of 22 items passed, 577 s
   PASS  lvs          10 of 10 items passed, 1147 s
   PASS  drc          3 of 3 items passed, 1757 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalea_brg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed as well, and so did all of the project's own checks (``build/pnr/signoff/summary.txt``). ``runs/signoff.csv`` was taken from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - setup, func ss (ns)
     - +0.164
     - +0.034
   * - hold, func ff (ns)
     - +0.093
     - +0.100
   * - pins over 1.5 ns slew at ss
     - 5
     - 0
   * - worst slew at ss (ns)
     - 1.664
     - 0.496
   * - nets over the antenna ratio
     - 1
     - 0
   * - antenna diodes in the netlist
     - 15,066
     - 13,076
   * - repeaters (``buf_8`` in the netlist)
     - 2,298
     - 3,362
   * - core skew with derates at ss (ns)
     - 0.649
     - 0.639
   * - core mean insertion at ss (ns)
     - 5.00
     - 5.05
   * - cell area (um2)
     - 680,693
     - 688,706
   * - wire length (m)
     - 5.83
     - 6.02
   * - power (mW)
     - 145.7
     - 147.0
   * - IR drop, worst rail
     - 0.74%
     - 0.75%

The setup slack fell from +0.164 ns to +0.034 ns on the same pop path, and is now the smallest margin of the block. The added repeaters cost 8,000 um2 of cells and 0.19 m of wire.

Retry on the r07 database
-------------------------

The access retry was also run on a copy of r07's ``6_final`` (the scripts of commit 613e47a, the repair step's retry loop run in a plain shell, three threads), where the ECO had first met ``DRT-1231``. The first attempt stopped at ``g_slice[5].u_align/seen_ones_q[0]`` (reset pin), the second at ``u_line/frame_end_pending_q`` (reset pin), and the third routed with 0 violations. Neither fault recurred in the next attempt.

Run r11: release 1.1
--------------------

A clean checkout of commit dbf283e, which adds r10's record (``runs/signoff.csv``), documents and a reworded comment in ``flow/eco.tcl`` to the scripts r10 ended with, was taken through ``make signoff THREADS=12`` with an empty build folder, in a checkout beside the locked limits, so that sign-off's lock check could read them. With ``signoff/pending`` empty, sign-off ran with ``--release`` and compared its figures with the record. The run took 123 minutes.

Every database up to ``6_final`` is byte for byte the same as r10's, and so are ``7_eco.def`` and ``7_eco.v``. The ECO met ``DRT-1231`` at the same pin in its first attempt and completed in the second, as in r10, and its final round made the same pin swap.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 152 s
   PASS  electrical   19 of 19 items passed, 295 s
   PASS  slack        42 of 42 items passed, 296 s
   PASS  clocks       22 of 22 items passed, 416 s
   PASS  lvs          10 of 10 items passed, 940 s
   PASS  drc          3 of 3 items passed, 1545 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dalea_brg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check of sign-off passed too, and every figure that it compares with the record was equal to r10's (``build/pnr/signoff/run/report.json`` of both runs). The project's own checks all passed (``build/pnr/signoff/summary.txt``), with the clock report and the model comparison line for line the same as r10's. The routed picture in the README and ``doc/images/placed.png`` were made from this run (``make images FINAL_DB=7_eco``).
