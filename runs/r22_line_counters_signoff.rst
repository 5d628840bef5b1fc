Run r22: the line counters' layout through sign-off, with congestion allowed in global routing's incremental routes
=================================================================================================================

A clean checkout of commit 08b1e32 was taken through ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``. Its RTL is that of commit 8798dd6 (run r21). The build folder was run r21's, which held every stage up to ``4_1_cts``, and a ``5_1_groute`` made from them with the ``flow/route.tcl`` and ``flow/backend.mk`` of commit 0961a85. Synthesis ran again and gave the same netlist (MD5 ``84cc65a7...``), so the flow's content stamps matched and it went on at detailed routing. Logs named below are relative to the run's build folder.

Global routing
--------------

Run r21's stage stopped with ``GRT-0232`` in the antenna repair's reroute. ``repair_antennas`` has its own ``-allow_congestion`` flag and, without it, stops at any overflow that its reroute of the nets changed by diodes and jumpers leaves. The repair was given the flag, and the two incremental routes after the repairs were given it too, with 10 overflow iterations (``INCREMENTAL_ROUTE_ITERATIONS``), since they move only the changed nets. The first global route keeps its 50 iterations.

.. list-table::
   :header-rows: 1

   * - step of ``5_1_groute``
     - figure
   * - first global route
     - no overflow after 44 extra iterations, 7,931,584 um, 12 min 59 s
   * - before repair
     - rx_clk -2.434 ns, core_clk -0.639 ns at 12.0 ns
   * - antenna repair, five rounds
     - 2,657 violations, then 569, 236, 89 and 31; 1,144 jumpers and 12,938 diodes in all
   * - end of stage
     - core_clk +0.029 ns, rx_clk +0.951 ns, hclk +0.600 ns, hold +0.10 ns; 46 gcells left with an overflow of one track, all in the north band; 16 nets over the antenna ratio; 30 minutes

Detailed routing (``5_2_route``) converged in 34 minutes with no violation, and left 219 nets over the antenna ratio for the closing ECO.

Closing ECO
-----------

.. list-table::
   :header-rows: 1

   * - step
     - core_clk setup slack at 12.0 ns, slow corner
     - other
   * - final database (``6_final``)
     - -0.520 ns at ``g_slice[6].u_fifo/status[8]``
     -
   * - first round, on sign-off's extraction of ``6_final``
     -
     - 243 delay cells in the clock balance, 72 registers padded, 379 cells new, moved or resized
   * - antenna rounds
     -
     - 224, 28, 9 and 4 diodes
   * - the ECO's extraction
     - -0.123 ns at ``g_slice[0].u_fifo/status[7]``
     -
   * - final round
     - -0.027 ns
     - 59 cells; two antenna rounds of 4 diodes on the same 4 nets, which stayed over the ratio

Sign-off
--------

Both configurations ran side by side with 6 threads each. ``build/pnr/signoff/signoff.log`` and ``build/pnr/signoff_83mhz/signoff.log``:

::

   FAIL  antenna      0 of 1 items passed, 1251 s
           fail nets: 4 nets break an antenna rule: push_word[136] on met1 at g_slice[1].u_align/push_pixel_q[1]$_DFF_P_/SCD (ratio 508.45, at most 400.00), net1415 on met1 at u_line/line_settings_q[23]$_DFFE_PN0P_/SCD (ratio 3188.02, at most 3121.64), ...
   FAIL  drc          3 of 4 items passed, 3395 s
           fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (84.72, 50.06) in dalea_brg
   SIGNOFF FAIL dalea_brg (not signed off): 27 passed; failed: antenna, drc; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  slack        41 of 42 items passed, 1210 s
           fail setup/func/ss_100C_1v60: -0.027443 ns (at least 0), g_slice[7].u_fifo/status[10]$_DFF_PN0_/Q to g_slice[0].u_fifo/status[7]$_DFF_PN0_/D; 1 of 24115 endpoints miss, by 0.02744 ns in all
   SIGNOFF FAIL dalea_brg_83mhz (not signed off): 26 passed; failed: antenna, drc, slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed under both configurations, LVS, equivalence (11,213 registers), crossings, the bench, gate-level simulation, coverage (98.7% of lines, 97.3% of branches) and mutants (27 of 30, 17 of 20 in control) among them.

.. list-table:: Run r19 against this layout, 78 MHz
   :header-rows: 1

   * - figure
     - r19
     - r22
   * - setup, ss, worst
     - +0.921 ns (core_clk)
     - +0.368 ns (rx_clk, ``u_tagger/window[3]`` to ``u_tagger/window[13]``)
   * - core_clk setup, ss
     - +0.921 ns
     - +0.773 ns (the pop decision)
   * - hold, ff
     - +0.094 ns
     - +0.086 ns
   * - logic cells
     - 36,603
     - 38,753
   * - cell area
     - 686,550 um2
     - 706,834 um2
   * - wire
     - 6,274,440 um
     - 6,695,798 um
   * - power on the workload
     - 151.0 mW
     - 152.5 mW

The antenna failures are four nets that the ECO's rounds could not mend. Each kept a run on met1 at one gate pin (101 um of met1 to the scan input of ``g_slice[1].u_align/push_pixel_q[1]``) while the diodes beside the pin were joined to the net on met2, so they did not count for that piece of metal. Every later round added a diode that was joined the same way. Two changes were tried on a copy of the ECO's routed database, one antenna round each. With the met1 adjustment raised to 0.9 for that round's global route, one of the four nets was mended. With met2 as the lowest routing layer for the round, the router still had 4 violations after 8 minutes of its stubborn-tile iterations, and the trial was stopped. A ``sky130_fd_sc_hd__buf_16`` beside each pin, driving it, left no antenna violation and no routing violation; commit b7e9cc7 gives a pin that two of the ECO's diodes leave over the ratio such a buffer.

The npc.2 marker lies where ``u_regs/_2796_`` (``o21ai_0``) abuts ``u_regs/_2795_`` (``and2_0``), as placed since detailed placement. Commit 4f67393 moves the right-hand cell of each such pair a site apart in the ECO's first legalization. On a copy of ``6_final`` its search found exactly that pair and legalization left none. Neither change has been through sign-off in this run.

The 83.3 MHz grade misses setup by 0.027 ns on the pop decision, the same path and figure as the ECO's own final timing. The ECO's final round resized one cell and swapped the pins of three on that path, and could not buffer the deskew's drivers on it (``RSZ-0075``). In run r19 the same round ended at +0.121 ns.
