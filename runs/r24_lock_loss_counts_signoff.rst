Run r24: the RTL that keeps lane counts across a loss of lock, laid out and signed off under both grades
=======================================================================================================

A clean checkout of commit 76ac2ec (the RTL of items 1 to 3 below) was taken through ``make finish THREADS=8`` in an empty build folder, which built every stage up to ``6_final``. Its RTL keeps each lane's line count across a loss of lock (an active EAV that ends a receiver slip counts the missed line, and the first active EAV after a fault that closed a line counts nothing), drops a lane's first line after a loss of lock where count and time disagree, drops a line whose count is two lines or more from the newest window's, and drops a line whose first words meet another lane's frame end marker. The checkout was then brought to commit 0489cd1, which changes only documents, the reference model and the test cases, and ``make signoff THREADS=8`` went on from ``6_final`` by content, into the closing ECO. Logs named below are relative to the run's build folder.

``make finish`` itself ended with an error in its last target, the clock report of ``6_final`` (``reports/6_final.clock.rpt``): the core skew at ss was 1.019 ns against the project's 0.7 ns. That report is not an input of sign-off, and the closing ECO's clock balancing takes the skew back (see below).

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack at 12.0 ns, slow corner
     - other
   * - detailed placement (``3_3_dplace``)
     - core_clk -0.141 ns at ``g_slice[0].u_fifo/status[7]``, rx_clk +1.862 ns, hclk +0.449 ns
     - 33 minutes of global placement
   * - clock tree and repair (``4_1_cts``)
     - core_clk +0.016 ns, rx_clk +1.562 ns, hclk +0.191 ns
     - hold +0.10 ns
   * - global routing (``5_1_groute``)
     - before repair core_clk -1.666 ns, rx_clk -0.253 ns; after repair core_clk +0.003 ns, rx_clk +0.499 ns
     - 8,275,411 um of wire, total overflow 160 after 50 extra iterations (``GRT-0115``), 7,648 diodes and 993 jumpers in the antenna repair, 50 minutes
   * - detailed routing (``5_2_route``)
     -
     - 0 violations after 47 minutes
   * - ``6_final``
     - core_clk -0.233 ns at ``g_slice[7].u_fifo/status[10]``, rx_clk +0.199 ns
     - run r23's ``6_final`` read -0.520 ns

Closing ECO
-----------

.. list-table::
   :header-rows: 1

   * - step of ``7_eco``
     - core_clk setup slack at 12.0 ns, slow corner
     - other
   * - first round
     - from -0.233 ns (``6_final``)
     - 265 delay cells in one balancing pass, 7 registers padded at the early end of the core clock, 15 hold buffers, 301 cells new, moved or resized; its first attempt stopped with ``DRT-1231`` on the reset pin of ``u_packer/state_q[3]`` and the second routed clean (``logs/7_eco.attempt1.log``)
   * - antenna rounds
     -
     - 234 diodes and 5 buffers, 17 diodes, 1 diode and 3 buffers, then no violation
   * - the ECO's extraction
     - -0.275 ns, rx_clk +0.431 ns
     -
   * - final round, first start
     - +0.055 ns in the repair's own estimate
     - 1 cell resized, the pins of 1 swapped, 7 hold buffers; then ``GRT-0116`` in ``global_route -end_incremental`` on its 38 nets, since the layout keeps gcells a track over capacity from global routing
   * - final round again, two antenna rounds, finish
     - -0.088 ns at ``g_slice[7].u_fifo/status[10]``
     - no antenna violation (``ANT-0002`` 0 nets)

The first round and the antenna rounds ran under the ECO script of commit 0489cd1, whose incremental global routes did not allow congestion, and every one of them ended without congestion. Commit 324dd8a gives those routes ``-allow_congestion`` with 10 overflow iterations, as the routing stage has them. The checkout was brought to 324dd8a, ``make build/pnr/7_eco.md5`` renewed the ECO's stamp, and the recipe's remaining steps (the final round, its two antenna rounds and the finish) were run by hand with the commands that ``make -n`` printed for them, from the final round's unchanged input ``7_eco_routed.odb``. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then went on from ``7_eco`` by content. A run of the whole ECO under 324dd8a was not made.

A first start of ``make signoff`` after the ECO, without ``--record``, was stopped while it wrote the views: a release run compares its figures with ``runs/signoff.csv`` (check ``record``), which held run r23's record of another layout.

Sign-off
--------

``build/pnr/signoff/signoff.log`` and ``build/pnr/signoff_83mhz/signoff.log``:

::

   PASS  antenna      1 of 1 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 3620 s
   PASS  mutants      2 of 2 items passed, 3985 s
   SIGNOFF PASS dalea_brg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

           fail setup/func/ss_100C_1v60: -0.087915 ns (at least 0), g_slice[0].u_fifo/status[11]$_DFF_PN0_/Q to g_slice[7].u_fifo/status[10]$_DFF_PN0_/D; 1 of 24150 endpoints miss, by 0.08791 ns in all
   SIGNOFF OPEN dalea_brg_83mhz (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Under ``dalea_brg`` every check passed: setup +0.431 ns (rx_clk, ``u_tagger/window[4]`` to ``u_tagger/window[3]``), +0.712 ns on the core clock at 12.8 ns (the pop decision), hold +0.085 ns at ff, 0 antenna nets and 0 DRC markers. Synthesis gave 41,977 cells (39,298 logic cells at sign-off, 11,229 registers), 541 more than run r21's synthesis of the previous RTL. Mutants: 28 of 30 and 16 of 20 in control, lines 98.6% and branches 97.4%, with the extra benches counted, as a record run does. The project's own checks cell-proof (0 banned cells in 483,095 instances of `7_eco` and in the hand-off netlist) and check-floorplan passed, and the four-state and latency checks passed at 12.8 and 12.0 ns; the clock report failed, with a core skew of 0.704 ns at ss against the project's 0.7 ns (0.433 ns at tt, 0.253 ns at ff; ``logs/7_eco_clock_func_78mhz_slow.log`` and the same in the other modes and grades), and ``tb/pending`` lists it. The ECO's balancing pass added 265 delay cells and its tail padding 7, and its final round edits no clock. The scan shift check passed (eight chains, 11,229 registers, 0 mismatches) and so did the views check with its two bad inputs (``build/pnr/signoff/summary.txt``). This was a run with ``--record``, so it is not a release run, and it renewed ``runs/signoff.csv`` under both configurations.

The 83.3 MHz grade
------------------

Under ``dalea_brg_83mhz`` only the setup of the pop decision failed, by 0.088 ns at one endpoint. The final ECO round's repair estimated +0.055 ns there before routing; routed and extracted by the ECO the path read -0.088 ns, as sign-off did. Run r23 gave -0.031 ns on the same path in the other direction, and run r19 +0.121 ns.

A trial on a copy of run r23's routed database, with that layout's sign-off parasitics and four threads, added to the ECO's final round a procedure that gives a register of a failing setup endpoint a delay cell ahead of its clock pin (``insert_buffer -load_pins``), only where its own launch paths keep the setup margin, its data pins keep the hold margin at both corners, and its clock arrives no later than the latest core register, so that the core skew does not grow. No register fitted: for ``g_slice[0].u_fifo/status[7]`` (clock at 5.600 ns, the latest register at 5.751 ns) the shortest cell, ``clkbuf_1``, brings the clock to 5.772 ns, 21 ps past the latest, and ``g_slice[6].u_fifo/keep_q`` lands 20 ps past it. The repair of that round alone moved the miss from lane 0 to lane 7, -0.046 ns at ``g_slice[7].u_fifo/status[8]`` after routing, against -0.031 ns before. The procedure is not in the tree. Two finer moves were measured on the same copy before routing: the launch register ``g_slice[7].u_fifo/status[10]`` moved from its leaf net to an earlier one of its tap 56 um away (5.643 to 5.599 ns) gave +0.038 ns on the worst path with its own endpoint at +0.073 ns, and a ``clkdlybuf4s25_1`` fed from the net above a capture register's leaf fitted for ``keep_q`` (+0.072 ns) but landed 2.6 to 7.5 ps past the latest register for the two status registers. Neither was carried to a routed layout, and neither was tried on run r24's layout.
