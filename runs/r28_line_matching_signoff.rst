Run r28: the line matching of commit 000fcf5 laid out and signed off under both grades
=====================================================================================

A clean checkout of commit 000fcf5 in an empty build folder, ``make signoff THREADS=11``. Its RTL is the line matching of commits 31bc447, b654398, 871598d and 000fcf5: a lane's line period also from the blanking line before a frame, a frame start of a lane whose frame state was unknown that joins the frame of any window opened after its blanking code, and a relocked line after an old window that opens the next window only when its count names the newest window and the period exceeds 21 words. Its flow runs the closing ECO with two final rounds that only resize cells and pad the core clock's early end in every round (commits 3a1cd27 and 89a0956), which no finished layout had run before. Commits after 000fcf5 up to the one that records this run change documents, tests and the reference model only, not a stage input.

The first start of ``make signoff`` ran through the closing ECO and was stopped while it wrote the timing views, because with no row of ``dalea_brg`` in ``tb/pending`` it would have signed off ``dalea_brg`` with ``--release``, which compares with run r24's record of another layout. ``make signoff THREADS=11 SIGNOFF_FLAGS=--record`` then took the same build folder on from the views; every stage up to ``7_eco`` was kept by its content stamp (``build/pnr/signoff/flow.log``).

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack at 12.0 ns, slow corner
     - other
   * - synthesis
     - 
     - 44,209 cells (run r27: 43,138; run r24: 41,977); the period and time-since-match counters of 8 and 9 bits and the guess bit add about 1,070 cells over the eight lanes
   * - detailed placement (``3_3_dplace``)
     - core_clk -0.987 ns at ``g_slice[0].u_fifo/status[11]``, rx_clk +0.030 ns, hclk +0.976 ns (ideal clocks)
     -
   * - clock tree and repair (``4_1_cts``)
     - before repair core_clk -1.347 ns, rx_clk -0.126 ns; after repair core_clk +0.004 ns, rx_clk +0.184 ns
     - 126 hold buffers, hold +0.10 ns; core skew with derates on placement estimates 0.632 ns at ss, 0.383 ns at tt, 0.276 ns at ff (the project's clock report, run by hand on a copy of ``4_1_cts.odb``)
   * - global routing (``5_1_groute``)
     - after repair core_clk +0.002 ns, rx_clk +0.159 ns, hclk +0.285 ns
     - 8,847,621 um of wire, total overflow 288 (``GRT-0115``), 8,081 and 3,376 diodes in the antenna repair
   * - detailed routing (``5_2_route``)
     -
     - 0 violations, 32 minutes
   * - ``6_final``
     - core_clk -0.390 ns at ``g_slice[0].u_fifo/keep_q``, rx_clk +0.425 ns, hclk +0.809 ns
     - TNS -3.54 ns

Closing ECO
-----------

.. list-table::
   :header-rows: 1

   * - step of ``7_eco``
     - core_clk setup slack at 12.0 ns, slow corner
     - other
   * - first round
     - from -0.390 ns (``6_final``, sign-off's extraction)
     - 326 delay cells in one balancing pass; median arrival 5.911 ns, 394 registers more than 0.1 ns earlier, 281 padded; 19 cells resized and the pins of 3 swapped, 61 hold buffers; 687 cells new, moved or resized, 979 nets routed again, 0 violations
   * - four antenna rounds
     -
     - 215 diodes and 2 buffers, 12 diodes, 1 diode and 1 buffer, then no violation
   * - the ECO's extraction (``7_eco_extract_1``)
     - -0.673 ns at ``g_slice[0].u_fifo/status[11]``, rx_clk +0.368 ns
     - hold +0.06 ns
   * - first final round
     - -0.670 ns in the repair's estimate at its start
     - median arrival 5.949 ns, 789 registers more than 0.1 ns earlier, 635 padded; 7 cells resized, 26 hold buffers; 780 nets routed again; two antenna rounds (2 diodes, then none)
   * - its extraction (``7_eco_extract_2``)
     - -0.007 ns at ``g_slice[0].u_fifo/status[11]``, rx_clk +0.368 ns
     - hold +0.02 ns
   * - second final round
     - +0.109 ns in the repair's estimate (0.1 ns margin)
     - median arrival 5.954 ns, 312 registers early, 44 padded; 4 cells resized, 6 hold buffers; 106 nets routed again; two antenna rounds of 1 diode each
   * - finish (``7_eco``)
     - -0.143 ns at ``g_slice[7].u_fifo/status[4]``, rx_clk +0.371 ns
     - hold +0.09 ns, 0 antenna nets

The first round's padding and repair took the pop decision from -0.390 to -0.673 ns on the extracted layout, and the first final round's padding of 635 capture registers and 7 resized cells brought it to -0.007 ns. The second final round's 44 padded registers and 4 resized cells, estimated until routed, left -0.143 ns. Every round pads against the median, which each round's padding moves later (5.911, 5.949 and 5.954 ns).

Sign-off
--------

Both sign-offs ran with ``--record`` and six threads each from 04:15. They were stopped at the end of the session, after these checks had reported (``build/pnr/signoff/signoff.log`` and ``build/pnr/signoff_83mhz/signoff.log``, not kept):

- ``dalea_brg``: lock, design, size, structure, equiv, crossings, placement, coverage, bench, antenna, grid, power, macros, parasitics, slack (42 of 42 items, setup met at 12.8 ns), corners, ir, routing, constrained, exceptions, sdc, gatesim, rtl, lvs and mutants passed. ``electrical`` failed: ``g_slice[5].u_queue/_0844_/Y`` at 1.624 ns slew (at most 1.492 ns) and 44.57 fF (at most 40.29 fF) at ss in both modes, with ``antenna_diode_21`` on its net at 1.624 ns. ``clocks`` failed: 3 of 11,493 clock pins over 150 ps at tt, the worst ``g_slice[2].u_fifo/head_q[4]`` at 165.62 ps.
- ``dalea_brg_83mhz``: ``slack`` open at -0.14288 ns, ``g_slice[0].u_fifo/status[4]`` to ``g_slice[7].u_fifo/status[4]``, 4 of 24,668 endpoints missing by 0.3661 ns in all; ``electrical`` and ``clocks`` failed as above; the other checks read passed.

DRC, the verdicts, the project's own checks after sign-off (clock report, scan shift, views) and the layout pictures were not read, so the run is not signed off and records nothing in ``runs/signoff.csv``. The project's clock report, started by hand on a copy of ``7_eco.odb`` (``make PNR=<copy> <copy>/reports/7_eco.clock.rpt``), read ``clock core_clk slow: 6181 registers, mean arrival 5.668 ns, spread 0.378 ns, largest distance from the mean 0.255 ns, skew with derates 0.805 ns`` and ``FAIL core skew slow: 0.805 ns, limit 0.700 ns`` in the functional mode of the 78 MHz grade, against 0.632 ns at ss on run r28's clock tree before routing; it was stopped before the other corners.

What the figures show: the clock slew and the one gate output over its limits are new against run r24 and come from the closing ECO's rounds (padding cells on clock pins, an antenna diode on a net that the repair does not see); both need a scripted ECO round on the routed database before this layout can be signed off.
