Run r15: first layout with the byte gates in the RTL, signed off under both grades
==================================================================================

A clean checkout of commit fb05e59 was taken through ``make signoff THREADS=12`` in an empty build folder, beside the locked limits. It is the first layout built from the RTL with the byte gates of the PPI and the ``CLK_START`` floor of 30, at the flow's 78 MHz grade, and the first ``make signoff`` that runs the command under both configurations on one layout. The run took 162 minutes, about 80 of them to the closing ECO's ``7_eco``. Logs and reports named below are relative to the run's build folder.

``signoff/pending`` held one row, under ``dalea_brg_83mhz``, so the first line of each sign-off log names a different flag:

::

   signoff run signoff/dalea_brg.toml -D pnr=build/pnr -D final=7_eco -j 12 --release
   signoff run signoff/dalea_brg_83mhz.toml -D pnr=build/pnr -D final=7_eco -j 12 --record

Flow
----

Synthesis gave 38,577 cells, 36,065 of them logic cells (38,487 and 35,987 in the patched synthesis of release 1.2). Placement, the trees, routing and the closing ECO ran as for release 1.1, and the closing ECO's retry for a pin without an access point fired once, at a new cell (``7_eco: no access point for a pin of u_sched/bank_lane\[2\]$_DFF_PN0_, attempt 2``). The pop decision ends 0.088 ns short at 12.8 ns. The closing ECO took it from -0.252 to -0.098 ns in its first round and to -0.088 ns in its final round (``logs/7_eco.log``, ``logs/7_eco_final.log``, ``logs/7_eco_finish.log``):

::

   slack core_clk -0.252 ns at g_slice[7].u_fifo/keep_q$_DFF_PN0_/D
   clock tails core_clk: median arrival 5.196 ns, 428 registers more than 0.100 ns earlier, 57 padded
   eco: 234 cells new, moved or resized, 281 nets of cells beside them
   slack core_clk -0.098 ns at g_slice[7].u_fifo/keep_q$_DFF_PN0_/D
   slack core_clk -0.088 ns at g_slice[7].u_fifo/keep_q$_DFF_PN0_/D

Release 1.1 reached +0.034 ns on the same path only with the closing ECO's last pin swap (run r10). A new placement of the same RTL with 64 more gates does not repeat it.

Sign-off at 78 MHz
------------------

``build/pnr/signoff/signoff.log``:

::

   FAIL  slack        41 of 42 items passed, 278 s
           fail setup/func/ss_100C_1v60: -0.088457 ns (at least 0), g_slice[1].u_fifo/head_valid_q$_DFF_PN0_/Q to g_slice[7].u_fifo/keep_q$_DFF_PN0_/D; 1 of 25316 endpoints miss, by 0.08846 ns in all
   FAIL  record       14 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_lp_gaps_checked
           fail excepted_endpoints: 2356, recorded as 2364 (within 0.02)
           fail wire_length_um: 6.1581e+06, recorded as 6.0189e+06 (within 1.2e+05)
   SIGNOFF FAIL dalea_brg (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, DRC and LVS among them. The record check compares with release 1.1's rows of run r10, and a new layout differs from them: 2.3% more wire and 8 fewer excepted endpoints, and the bench's new figure ``bench_lp_gaps_checked``. Every one of the project's own checks passed (``build/pnr/signoff/summary.txt``), with core skew 0.627 ns at ss against 0.7 ns (``clock-report.log``).

.. list-table:: Release 1.2 (run r13) against this layout (r15), 78 MHz
   :header-rows: 1

   * - figure
     - r13
     - r15
   * - setup, ss
     - +0.0336 ns
     - -0.0885 ns
   * - hold, ff
     - +0.100 ns
     - +0.098 ns
   * - shift setup, ss
     - +5.24 ns
     - +5.42 ns
   * - cell area
     - 689,158 um2
     - 692,125 um2
   * - wire length
     - 6.021 m
     - 6.158 m
   * - power
     - 147.0 mW
     - 147.0 mW
   * - IR drop
     - 0.75%
     - 0.75%
   * - coverage, lines and branches
     - 99.6%, 98.6%
     - 99.6%, 98.6%
   * - mutants, all and control
     - 90%, 95%
     - 90%, 95%

Sign-off at 83.3 MHz
--------------------

``build/pnr/signoff_83mhz/signoff.log``:

::

   fail setup/func/ss_100C_1v60: -0.88846 ns (at least 0), g_slice[1].u_fifo/head_valid_q$_DFF_PN0_/Q to g_slice[7].u_fifo/keep_q$_DFF_PN0_/D; 157 of 25316 endpoints miss, by 44.16 ns in all [open: ...]
   SIGNOFF OPEN dalea_brg_83mhz (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed under the 83.3 MHz limits. Hold is +0.098 ns at ff, as at 78 MHz. Shift-mode setup is +4.62 ns against +5.42 ns at 78 MHz, because the crossings in that mode are bounded by 12.0 ns. Power at 12.0 ns is 151.4 mW and IR drop 0.77%. The run wrote the grade's first rows of ``runs/signoff.csv``.

``make grade-paths`` on this layout and sign-off's slow-corner extraction (``build/grade_paths/83mhz/classes.tsv``) gives the same worst slack and total, and sorts the 157 endpoints into the classes of run r14 and one more:

.. list-table:: Classes at 12.0 ns, release 1.2's layout (r14) and this one (r15)
   :header-rows: 1

   * - class
     - r14
     - r15
   * - pop decision, ``g_slice[k].u_fifo`` through ``u_deskew`` to ``keep_q`` and ``pop_q``
     - 6, -0.766 ns
     - 7, -0.889 ns
   * - slot broadcast, ``u_sched`` to ``g_slice[k].u_queue``
     - 110, -0.617 ns
     - 119, -0.552 ns
   * - line settings, ``u_line`` to ``g_slice[k].u_queue``
     - 5, -0.441 ns
     - 6, -0.625 ns
   * - lane status into the deskew, ``g_slice[k].u_fifo`` to ``u_deskew``
     - 2, -0.147 ns
     - 1, -0.449 ns
   * - ``ppi_ready`` into the reader
     - 2, -0.258 ns
     - 2, -0.176 ns
   * - write crossbar, ``g_slice[1].u_queue/write_valid`` through ``u_xbar`` to ``g_slice[7].u_bank/write_data_q``
     -
     - 22, -0.335 ns

The new class runs from lane 1's queue to bank 7 across most of the strip, 5.78 ns of it in the crossbar's repeaters, 2.81 ns in cells and 1.34 ns in placer buffers. It is the block lane map's broadcast, and at 12.8 ns it has about +0.47 ns, since every core path moves by exactly the 0.8 ns between the periods. Its cause and fix were not examined further in this run.

Diagnosis
---------

The layout at this commit is not signed off at either grade. At 78 MHz it misses only on the pop decision, by 0.088 ns, the path that release 1.1 closed by a pin swap. At 83.3 MHz it has the misses that run r14 found on release 1.2's layout, in the same classes within about 0.2 ns, and one more on the write crossbar. The change proposed in r14 for the pop decision, a registered effective status in each lane, serves both grades. ``signoff/pending`` now holds the setup miss of each grade with this run's figure, so the next ``make signoff`` records ``dalea_brg`` as well.

Not run
-------

The own checks ran once, with the 78 MHz constraints. No repair was tried, and the crossbar class has no proposal yet.
