Run r26: two final ECO rounds with a 0.15 ns margin, a trial for the 83.3 MHz grade on run r24's routed layout
============================================================================================================

Run r24's closing ECO left the pop decision at -0.088 ns at 12.0 ns. Its final round had repaired that path to +0.055 ns in its own estimate, with one resized cell and the pins of one cell swapped, and the routed layout read -0.088 ns. This trial asked whether a larger margin and a second final round, each on the ECO's own extraction, would hold the repair through routing.

Setup
-----

A copy of run r24's build folder up to ``6_final`` (the database that run r25 rebuilt bit for bit from an empty folder) in a checkout of commit b2e8ba1 with ``runs/trials/r26_eco_final_rounds.patch`` applied, and ``make build/pnr/7_eco.odb THREADS=8``. The patch sets ``ECO_FINAL_ROUNDS = 2`` and ``ECO_FINAL_SETUP_MARGIN = 0.15`` (from 0.05) and adds a step to each final round that pads the clock input of a clock gate whose registers stand on average more than 0.2 ns before the core clock's median register. That step rested on a reading of sign-off's parasitics in a session that did not set the SPEF's path divider, so that nets below the clock gates, whose names hold a ``/``, had no parasitics and the registers behind ``u_packer``'s and ``u_gather``'s gates looked 0.27 ns early. On the ECO's own extraction those registers stand at the median, and the step padded no gate. The patch is kept as run, and is not in the flow.

Results
-------

Logs named below are in the trial's build folder, ``pnr/logs``. Slack is the worst core_clk setup slack at 12.0 ns at the slow corner on the ECO's own extraction; in run r24 that extraction and sign-off gave the same -0.088 ns.

.. list-table::
   :header-rows: 1

   * - step
     - core_clk setup slack at 12.0 ns
     - edits
   * - first round and its four antenna rounds
     - -0.275 ns at the start of final round 1 (``7_eco_final_1.log``), as in run r24
     - as in run r24: 265 delay cells, 7 registers padded, the ``DRT-1231`` retry on ``u_packer/state_q[3]``
   * - final round 1
     - +0.156 ns in the repair's estimate
     - 5 cells resized, the pins of 2 swapped, 7 hold buffers, 51 nets routed again
   * - final round 2
     - -0.106 ns on its extraction; +0.162 ns in the repair's estimate
     - the pins of 3 cells swapped, 6 nets routed again
   * - finish
     - -0.136 ns at ``g_slice[7].u_fifo/status[10]`` (``7_eco_finish.log``); rx_clk +0.432 ns; hold +0.09 ns
     - 0 antenna violations

Sign-off was not run on this layout, since the ECO's own figure already missed.

What it showed
--------------

The larger margin bought nothing routed: from -0.275 ns, r24's one resize and one swap gained 0.187 ns, r26's five resizes and two swaps 0.169 ns. The second round's three pin swaps, estimated at +0.268 ns, lost 0.030 ns once routed. A pin swap reconnects nets, and the repair then times them without their extracted parasitics until they are routed again, so its estimate of a swap is far too good. A final round that only resizes cells keeps every net's parasitics; such a round has not been run on this layout.
