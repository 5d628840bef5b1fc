Run r21: the layout of the line counters in the lane slices, stopped by the global router
========================================================================================

A clean checkout of commit 8798dd6 was taken through ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in an empty build folder. Its RTL has a line counter in each lane slice (``brg_line_counter``, 2,200 cells for the eight) and a shared tagger that holds only the window state (144 cells), 41,436 cells in synthesis. The global routing stage stopped with ``GRT-0232`` ("Routing congestion too high") after the antenna repair, so no layout reached detailed routing or sign-off. Logs named below are relative to the run's build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack at 12.0 ns, slow corner
     - other
   * - detailed placement (``3_3_dplace``)
     - core_clk -0.090 ns at ``g_slice[0].u_fifo/status[7]``, rx_clk +1.603 ns at ``u_tagger/window[6]``, hclk +0.806 ns
     - 3,802 repeaters, 730 of them between columns; total -0.23 ns
   * - clock tree and repair (``4_1_cts``)
     - core_clk +0.031 ns, rx_clk +1.403 ns, hclk +0.522 ns
     -
   * - global routing, before repair (``5_1_groute``)
     - rx_clk -2.434 ns at ``u_tagger/window[6]``, core_clk -0.639 ns, total -53.86 ns
     - no overflow, usage 41.98%, 7,931,584 um of wire (r19: 39.51% and 7,417,079 um)
   * - first repair in the same stage
     - +0.010 ns after repairing 7 endpoints
     - 298 cells resized and 201 buffers for slew and capacitance, 20 hold buffers, 229 SRAM input buffers
   * - antenna repair
     -
     - 2,666 antenna violations, 1,046 jumpers, 1,821 left, 7,740 diodes (r19: 2,669, 1,137, 1,726 and 8,173), then ``GRT-0232`` in the antenna repair's reroute, before the second repair printed anything, about 80 minutes into the stage

Against run r20 the line counters took the rx domain's worst path from -1.695 to +1.603 ns at detailed placement and the global router's overflow from 375 to 0, and the core's pop decision from -1.045 to -0.090 ns. The rx path that remains crosses the strip once, from a lane's counter to the shared window registers.

``make signoff`` ran the four-state and latency checks after the flow failed, and all four passed (``fourstate-78mhz``, ``latency-78mhz``, ``fourstate-83mhz``, ``latency-83mhz``). The 83.3 MHz sign-off step then started the global routing stage again, which was stopped; that start overwrote ``logs/5_1_groute.log``, so the figures above were read from the first attempt's log before it was overwritten.

Congestion
----------

The stage was started once more from ``4_1_cts`` outside the flow, with time stamps added to a copy of ``flow/route.tcl``. Its first global route needed 44 extra iterations to remove overflow (run r19: 24), and the antenna repair began 14 minutes into the stage. It inserted the same 7,740 diodes and was still rerouting the nets that they changed, in FastRoute's maze routing (a stack read with ``gdb`` in the first attempt showed ``GlobalRouter::repairAntennas``, ``updateDirtyRoutes`` and ``FastRouteCore::mazeRouteMSMD``), 50 minutes later, when it was stopped.

A global route of ``4_1_cts`` with no overflow iterations (``global_route -allow_congestion -congestion_iterations 0`` with a congestion report, 13 s) gives the load that the router starts from. Against run r19's ``4_1_cts`` it routes 50,275 nets against 47,636, with 7,299,786 um of wire against 6,988,382, and a total overflow of 53,186 against 36,547, of which met1 has 21,231 against 11,808 and met3 10,356 against 5,005. Summed from the report by gcell, the overflow in the north band rose from 15,246 to 18,018 while the band beside the macros stayed at about 11,700. Nets of the line counters (``g_slice[*].u_counter``) take 1,140 of it, the configuration crossing about 330 more and the front ends about 150 more. The counters thus sit in the band that was already the most congested in run r19. The 7,740 diodes of the antenna repair then leave more demand there than the incremental router can place without overflow.

The counter's match needs a six-bit subtraction per lane, and its next count an adder on the joined window's line. Both could be made from the shared registers as equality compares against the newest line and its two neighbours, which the tagger can form once and broadcast, leaving a multiplexer in each counter. That, or room for the counters beside the FIFO's write side, is the next change to judge at global routing. Neither was tried in this run.
