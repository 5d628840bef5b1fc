Run r27: the line matching of commit 871598d laid out, not finished
===================================================================

A clean checkout of commit 871598d in an empty build folder, ``make signoff THREADS=12``. Its RTL is that of commits 31bc447, b654398 and 871598d, and its flow the one with two final ECO rounds that only resize (commit 3a1cd27) and pad the core clock's early end in every round (commit 89a0956). The session that ran it ended while the run was writing its views after the closing ECO, and the machine was replaced before the run's end was read, so its build folder, logs and reports are gone. No clock report, sign-off or layout picture exists. The figures below were read from its log while it ran and are all that is known of it.

.. list-table::
   :header-rows: 1

   * - step
     - figure read
   * - synthesis
     - 43,138 cells
   * - global routing
     - no overflow, 8,282,035 um of wire; core_clk +0.018 ns and rx_clk +0.285 ns at 12.0 ns after repair (estimate)
   * - detailed routing
     - 0 violations
   * - ``6_final``
     - core_clk -0.428 ns at 12.0 ns, rx_clk +0.029 ns, hold +0.08 ns
   * - closing ECO, first round
     - 268 delay cells in the balancing pass; core clock median arrival 6.214 ns, 1,729 registers more than 0.1 ns earlier, 1,047 of them padded
   * - the ECO's extraction before the first final round
     - core_clk -1.910 ns at 12.0 ns (TNS -95.6 ns), rx_clk +0.392 ns
   * - first final round (resizing only, 1,439 registers padded)
     - core_clk -0.485 ns at 12.0 ns (TNS -3.71 ns), rx_clk +0.388 ns on the ECO's extraction
   * - second final round
     - median arrival 6.387 ns, 774 registers early, 273 padded, 455 nets routed again; its extraction was not read

The first round padded 150 times as many registers as run r24's (7), and setup fell by 1.5 ns between ``6_final`` and the extraction after it. The clock arrivals behind that padding were not kept, so its cause was not analysed.
