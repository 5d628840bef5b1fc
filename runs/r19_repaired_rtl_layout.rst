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

Sign-off at 78 MHz
------------------

``build/pnr/signoff/signoff.log``:

::

   signoff run signoff/dalea_brg.toml -D pnr=build/pnr -D final=7_eco -j 12 --record
   FAIL  crossings    6 of 9 items passed, 218 s
           fail unlisted/func: 4353 crossings with no [[crossing]] entry: g_slice[7].u_fifo.g_row[9].row_q[21] (rx_clk) to g_slice[7].u_fifo.status[9] (core_clk), u_cfg.rx_settings[0] (rx_clk) to u_cfg.u_sync_rx_epoch.stage1_q (hclk).
   FAIL  slack        42 of 43 items passed, 372 s
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row dalea_brg:slack:setup/func/ss_100C_1v60: remove the row
   PASS  drc          3 of 3 items passed, 2907 s
   SIGNOFF FAIL dalea_brg (not signed off): 27 passed; failed: crossings, slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, LVS, DRC, equivalence (11,136 registers), the bench and the gate-level simulation among them. The setup slack at 12.8 ns is +0.921 ns on the pop decision (``g_slice[0].u_fifo/status[1]`` to ``g_slice[7].u_fifo/keep_q``), and hold +0.094 ns at ff. The row of ``tb/pending`` for this grade therefore goes.

The crossing failure is in the configuration, not in the design. The row entry named the FIFO's ``status_q`` and ``flags_q``, which synthesis merges into one register named ``status``, and the synchronizer entry named ``rx_settings_q``, which synthesis names ``rx_settings``, for the rx set number that ``u_sync_rx_epoch`` reads back into ``hclk``. Sign-off's crossing check had not been run on the changed RTL before this run. With the corrected entries of commit 4549c01, ``signoff run signoff/dalea_brg.toml --only crossings -D pnr=build/pnr -D final=7_eco`` on this run's build passed 9 of 9 items.

.. list-table:: Release 1.2 (run r13) against this layout (r19), 78 MHz
   :header-rows: 1

   * - figure
     - r13
     - r19
   * - setup, ss
     - +0.034 ns
     - +0.921 ns
   * - hold, ff
     - +0.100 ns
     - +0.094 ns
   * - shift setup, ss
     - +5.24 ns
     - +5.11 ns
   * - logic cells
     - 35,987
     - 36,603
   * - cell area
     - 689,158 um2
     - 686,550 um2
   * - wire
     - 6.02 m
     - 6.27 m
   * - power on the workload
     - 147.0 mW
     - 151.0 mW
   * - IR drop, VGND
     - 0.75%
     - 0.77%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 17 of 20

Sign-off at 83.3 MHz
--------------------

``build/pnr/signoff_83mhz/signoff.log``:

::

   signoff run signoff/dalea_brg_83mhz.toml -D pnr=build/pnr -D final=7_eco -j 12 --record
   FAIL  crossings    6 of 9 items passed, 226 s
   FAIL  slack        42 of 43 items passed, 517 s
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row dalea_brg_83mhz:slack:setup/func/ss_100C_1v60: remove the row

The layout meets 12.0 ns: setup +0.121 ns at ss on the same path (``g_slice[0].u_fifo/status[1]`` to ``g_slice[7].u_fifo/keep_q``), the figure of the closing ECO's last round, and hold +0.094 ns at ff. The verdict was ``SIGNOFF FAIL dalea_brg_83mhz (not signed off): 27 passed; failed: crossings, slack``, with DRC (2,957 s) and LVS passing as at 78 MHz. The crossing failure is the one of the 78 MHz configuration, which shares the crossing entries. With both setup rows gone, ``tb/pending`` is empty, so the next ``make signoff`` runs ``--release`` under both configurations.

The 12.0 ns figure follows the changes of the release 2.0 RTL. Against run r15's -0.888 ns, the registered head flags leave the deskew one AND or OR over the eight lanes per term, and the closing ECO gained 0.64 ns on sign-off's extraction (from -0.523 ns). The pop decision is still the worst core path at both grades.

The project's own checks
------------------------

Every own check passed (``build/pnr/signoff/*.verdict``): the flow, approved cells (481,577 instances of 182 kinds in ``7_eco``, 0 not approved), the floorplan check (0 violations), the clock report (core skew with derates 0.645 ns at ss, 0.417 ns at tt and 0.251 ns at ff, against 0.7 ns), scan shift, the views check and the comparison of the models, and the four-state and latency simulations at 12.8 and 12.0 ns. The whole run took 17,180 s (286 minutes). ``runs/signoff.csv`` holds this run's 16 rows under each configuration.
