Run r12: the functional ECO of release 1.2 and its record
==========================================================

Release 1.2 makes every byte of ``ppi_data`` that ``ppi_valid`` does not flag read 0 (interface document, section PPI), as an ECO on release 1.1's signed-off layout (specification, section Functional ECO). Run r12 developed the ECO on release 1.1's handed-off database of run r11 (``7_eco``, whose DEF and netlist ``make`` rebuilds byte for byte) and wrote the ECO configuration's record in ``runs/signoff.csv`` with ``--record``. It used the scripts of commit 52b2323 at four threads, with ``ECO_BASE_PNR`` pointing at r11's ``build/pnr``. Logs named below are in the ECO's folder, ``build/eco/pnr``.

Netlist difference
------------------

The patched copy, synthesized with the flow's settings, has 38,495 cells against 38,422 (``make eco-netlist-diff``). In the fan-in of ``ppi_data`` it adds 64 ``and2_1`` and 5 ``clkbuf_1`` on the valid bits. The packer module has 73 cells more, since ABC maps it anew (``mux2_2`` to ``mux2_4`` in 24 places, 16 fewer ``buf_2`` among them). One skew FIFO swaps a few buffers, and the scheduler keeps a different one of each set of equal registers that synthesis merges. The PPI registers are named ``ppi_data_q`` in the patched netlist and ``ppi_data`` in release 1.1's, because the register took the port's name when it drove the port directly.

Layout ECO
----------

The first attempt stopped at once: the report of paths through the gates ran before any gate existed (``STA-0511``). The report is now made only when there are gates. The second attempt took 34 minutes at four threads:

::

   eco gates: 64 gates on 133 nets, 5112 fill cells cleared, largest gate to port buffer distance 2.8 um
   eco gates: 12 nets of cells beside the gates routed again
   eco antenna round: 19 diodes on 16 nets
   eco antenna round: 2 diodes on 1 nets
   eco antenna round: no violation
   eco cost: worst slack through the gates 3.155 ns setup, 0.336 ns hold, 0 pins missing

The 133 nets are the 64 register nets, the 64 gate outputs and the 5 nets of the valid bits (the valid registers are shared, so bytes 1 and 3, 4 and 6, and 5 and 7 hang on one net each). Detailed routing of the gates ended with 0 violations and met no pin without an access point. The antenna violations were at the gates' inputs, mostly on met1 (up to 1,061 of side-area ratio against 400 at ``ppi_data_gate_16/A``): an ``and2_1`` input has less gate area than the ``buf_4`` port buffer that the register net drove before. The closing ECO's rounds added 21 diodes, and the finishing step's check found no violation.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, flow extraction)
     - before (r11 ``7_eco``)
     - after (``8_eco``)
   * - core_clk setup, the pop path from ``g_slice[1].u_fifo/head_valid_q`` to ``g_slice[7].u_fifo/keep_q``
     - +0.034 ns
     - +0.034 ns
   * - worst ``ppi_data`` setup
     - +3.39 ns (``ppi_data[62]``)
     - +3.15 ns (``ppi_data[62]``)
   * - worst ``ppi_data`` hold
     - +0.27 ns (``ppi_data[12]``)
     - +0.34 ns (``ppi_data[12]``)
   * - worst hold, ff
     - +0.10 ns
     - +0.10 ns

Sign-off
--------

A trial on ``8_eco`` with ``--only frozen,equiv,structure,placement,antenna,routing,slack,electrical,goals`` passed every check but goals, which lacked the bench's figures that ``--only`` had left out. The record run, ``make signoff-signoff SIGNOFF_FLAGS=--record`` at the ECO's level with eight jobs, gave (``signoff/signoff.log``):

::

   PASS  frozen       6 of 6 items passed, 317 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalea_brg-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen figures were 64 cells added, 0 removed, 0 resized, 0 moved and 144 nets routed again. The diodes are not among the cells added. Equivalence with the patched synthesis proved 112 outputs and 11,640 registers. The bench, coverage and mutants ran on the patched RTL: bench 16 of 16 items with 769 cycles for a 4,096-pixel packet, coverage 99.6% of lines and 98.6% of branches, mutants 90% and 95% (control), with the same four survivors as in r11. Setup slack is +0.0336 ns and hold +0.100 ns, and power 147.04 mW against 147.0 mW in r11.

The project's own checks of the ECO's level then passed on the same database, run one by one with ``make signoff-CHECK`` at the ECO's level: cell-proof, clock-report (core skew with derates 0.639 ns at ss, as in r11), scan-shift, check-views with ``test-views-check`` and ``test-compare-views``, fourstate and latency on the patched RTL, and eco-tests (the patched four-state check and bench run ``r7`` fail on release 1.1's RTL with their own messages). The views of ``8_eco`` passed the comparison with the block's derated timing: the model is within 0.3 ps of the block at every port, corner and figure.

Not run in r12: the whole ``make signoff``, which the release run does from a clean checkout.
