Run r19: the layout of the repaired release 2.0 RTL, sign-off under both grades
==============================================================================

A clean checkout of commit 7201d43 was taken through ``make signoff THREADS=12`` in an empty build folder. It is the first layout of the RTL that matches each line's lanes by a four-bit line tag, keeps each lane's frame state across a loss of lock, keeps the settings in force through ``hresetn``, stores the resend after ``core_rst_n`` under the rx set number, has reorder queues of depth 9 and keeps the clock lane in HS for a frame start due during ``CLK_POST``. The flow is that of run r18 (``buf_8`` repeater chain, line control placed freely, reset trees, cells moved off the router's first-pass squares), built to the 12.0 ns constraints. ``tb/pending`` held a row under each configuration, so both sign-off runs took ``--record``. A first start of the same run at commit 687a32a, with two-bit tags, was stopped in global placement when the design review of the line matching (row L2) showed the tag wrap at W 16. Logs named below are relative to the run's build folder.

Flow
----

Synthesis gave 39,121 cells (``synth_stat.txt``), of which 39,116 in the units of the table in the specification, section Size. Every figure below is at 12.0 ns, the flow's grade, at the slow corner.

.. list-table::
   :header-rows: 1

   * - stage
     - worst core setup slack
     - endpoint
     - other
   * - detailed placement (``3_3_dplace``)
     - -0.689 ns
     - ``g_slice[7].u_fifo/status[8]``, the pop decision
     - 3,506 repeaters (477 between columns), reset trees of depth 11, 11 and 2, 41 cells moved off a router square's edge and 3 without room
   * - clock tree, before and after repair (``4_1_cts``)
     - -1.120, then +0.014 ns
     - ``g_slice[0].u_fifo/status[9]``
     - 3,264 core sinks, 8 taps, 41 leaves; hold +0.10 ns after 118 hold buffers
   * - global routing, before and after repair (``5_1_groute``)
     - -1.088, then +0.049 ns
     - ``g_slice[0].u_fifo/status[9]``
     - no overflow, usage 39.51%, 7,417,079 um of wire
   * - detailed routing and fill (``6_final``)
     - -0.523 ns
     - ``g_slice[7].u_fifo/keep_q``
     - 0 violations after the router's iterations
   * - closing ECO on sign-off's extraction (``7_eco``)
     - +0.121 ns
     - ``g_slice[7].u_fifo/keep_q``
     - 285 cells new, moved or resized, then 62 in the final round; antenna rounds of 218, 21, 4 and 1 diodes, then none

The worst path after the clock tree runs from a lane's registered head flags (``status``) across half the strip to the deskew and back to the status select of lane 7. Its cells in the deskew came out of repair as ``nor2_1``, ``nand2_1`` and ``a21oi_1`` with slews of 0.55 to 0.77 ns, and about 3.4 ns of it is the wire there and back. The closing ECO's retry for a pin without an access point (``DRT-1231``) did not fire: no ECO log and no line of the run's log says "a pin without access point".
