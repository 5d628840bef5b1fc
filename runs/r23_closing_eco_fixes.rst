Run r23: the closing ECO's antenna buffers and npc.2 separation, sign-off under both grades
==========================================================================================

A clean checkout of commit 4f67393 was taken through ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, on a copy of run r22's build folder without its sign-off results. Synthesis ran again and gave the same netlist, every stage up to ``6_final`` matched by content, and the flow started again at the closing ECO, whose script had changed in two places (run r22's record gives the causes):

- a pin that two of the ECO's diodes leave over the antenna ratio gets a ``sky130_fd_sc_hd__buf_16`` beside it, which drives it;
- the right-hand cell of an abutting ``o21ai_0`` and ``and2_0`` pair moves a site apart in the first legalization.

A first start at commit b7e9cc7, with the buffers alone, was stopped in the ECO once run r22's DRC showed the npc.2 marker. Logs named below are relative to the run's build folder.

.. list-table::
   :header-rows: 1

   * - step of ``7_eco``
     - core_clk setup slack at 12.0 ns, slow corner
     - other
   * - first round
     - from -0.520 ns (``6_final``)
     - 1 cell moved off an npc.2 pair (``u_regs/_2795_``), 380 cells new, moved or resized
   * - antenna rounds
     -
     - 223 diodes, 15 diodes, then 2 diodes and 4 buffers, then no violation
   * - the ECO's extraction
     - -0.160 ns
     -
   * - final round, two antenna rounds, finish
     - -0.031 ns at ``g_slice[0].u_fifo/status[7]``
     - 58 cells; no antenna violation (``ANT-0002`` 0 nets)

``build/pnr/signoff/signoff.log`` and ``build/pnr/signoff_83mhz/signoff.log``:

::

   PASS  antenna      1 of 1 items passed, 452 s
   PASS  drc          3 of 3 items passed, 3227 s
   SIGNOFF PASS dalea_brg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  slack        41 of 42 items passed, 999 s
           fail setup/func/ss_100C_1v60: -0.030523 ns (at least 0), g_slice[7].u_fifo/status[10]$_DFF_PN0_/Q to g_slice[0].u_fifo/status[7]$_DFF_PN0_/D; 3 of 24115 endpoints miss, by 0.06605 ns in all
   SIGNOFF FAIL dalea_brg_83mhz (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Under ``dalea_brg`` every check passed, with setup +0.408 ns (rx_clk, ``u_tagger/window[3]`` to ``u_tagger/window[13]``), +0.769 ns on the core clock at 12.8 ns and hold +0.086 ns at ff. This was a run with ``--record``, which counts the extra benches for mutants and coverage, so it is not a release run. Under ``dalea_brg_83mhz`` only the setup of the pop decision failed, by 0.031 ns, and ``tb/pending`` keeps that row with this figure.

.. list-table:: Run r22 against this run, 78 MHz
   :header-rows: 1

   * - figure
     - r22
     - r23
   * - setup, ss (rx_clk)
     - +0.368 ns
     - +0.408 ns
   * - core_clk setup, ss
     - +0.773 ns
     - +0.769 ns
   * - hold, ff
     - +0.086 ns
     - +0.086 ns
   * - nets over the antenna ratio
     - 4
     - 0
   * - DRC markers
     - 1
     - 0
   * - cell area
     - 706,834 um2
     - 706,852 um2
   * - wire
     - 6,695,798 um
     - 6,697,753 um
