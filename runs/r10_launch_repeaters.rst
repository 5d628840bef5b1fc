r10: a launch repeater for each side, the ECO's access retry and its final round
==============================================================================

Run r09 (release 1.0) ended with two open items: 5 pins over the 1.5 ns slew limit at ss and one net over the antenna ratio. This record holds the cause, the change, and run r10, which took a clean checkout through ``make signoff THREADS=12`` and was resumed three times at the closing ECO after faults in the ECO's own scripts. Figures are quoted from the logs named, in ``/var/cache/dalea_brg/r10/main/build/pnr``.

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
