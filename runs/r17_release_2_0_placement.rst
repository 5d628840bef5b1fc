Run r17: the release 2.0 RTL built to 12.0 ns, stopped in global routing
========================================================================

The RTL of this run registers each lane's effective status for the deskew, keeps a slot register and copies of line control's settings in each reorder queue, loads the bank's write register in every cycle, and lets ``ppi_ready`` stop the reader only through its enable and remaining count (specification, sections Pop pipeline, Reorder queues and write scheduling, Line buffer and Reader, packer and PPI). The flow builds to the 12.0 ns constraints from synthesis on, with the repeater taps, the planned reset trees and the regions of the units that serve every lane. A clean clone of commit 639b85f was started through ``make signoff THREADS=12``, to record both grades' figures for the new layout. It did not reach detailed routing, in two attempts. Logs named below are relative to its build folder.

First placement: line control in the north band
-----------------------------------------------

With the three shared units stacked in the north band, placement at 12.0 ns was the best of any run so far, and global routing was not:

.. list-table:: Worst core slack at ss, 12.0 ns, by class (ns)
   :header-rows: 1

   * - class
     - detailed placement, ideal clocks
     - after the clock tree
   * - pop decision (``status`` of lane 7 to ``status_valid_q`` of lane 1)
     - +1.128
     - +0.582
   * - lane status into the deskew
     - +4.715
     - +4.244
   * - slot (``u_sched/phase`` to a queue's ``slot_q``)
     - +7.059
     - +6.593
   * - line settings (``u_line/line_map`` to ``slot_q``)
     - +7.741
     - +7.133
   * - write crossbar (a queue's ``write_data`` to another lane's bank)
     - +4.162
     - +3.711
   * - packer into the reader
     - +5.591
     - +5.439
   * - worst core endpoint (``ppi_ready[3]`` to ``u_packer/wait_q``)
     - +0.861
     - +0.285

Global routing then ran all 50 of its extra iterations and ended with 6,728 gcells of overflow at 41.1% usage (run r15: none at 38.9%), and the core read -5.614 ns on its estimate at ``g_slice[7].u_bank/write_data_q[1]``. Of the 4,737 overflowed gcells in ``reports/congestion.rpt``, nearly all lay between x = 1,250 and 1,750 um and y = 200 and 650 um, in the channel between banks 1 and 2 and beside it, and their nets were line control's (4,430 entries) and repeater nets (3,540). Line control takes the two setting slots from the configuration crossing at the west end and hands each packet's command to the packer at the east end, so from the north band those buses crossed the macro row in that channel. Its loads in the queues are a few broadcast nets with many pins, which is why the count of connections pointed north. The run was stopped in global routing, and line control was given a region in the south band below the middle channel (commit b36e53b). A clean clone of 639b85f moved to b36e53b then went through ``make signoff THREADS=12`` in the same build folder, which rebuilt every stage from global placement on, since the stages before it had the same inputs.

Second placement: line control in the south band
------------------------------------------------

``doc/images/placed_r17.png`` shows this placement (``3_3_dplace``), drawn by the flow's picture step (``make build/pnr/placed.png``) and reduced as ``make images`` does: the slices above their banks, the register block at the west end, line control under banks 3 and 4, the reader and packer in the east third. Every unit stood in its region (``logs/3_1_gplace.log``), and the step after stitching planned the repeaters and the reset trees (``logs/3_3_dplace.log``):

::

   region line: 1169 instances, 14.4% of (2639.71, 8.16) to (3382.61, 172.16)
   repeaters: 316 nets over 3 or more columns, 12 left to repair with under 2.0 ns of slack, 2032 placer buffers removed, 4980 repeaters added, 2473 of them taps and 350 between columns
   reset core: 1183 loads, 70 placer buffers removed, chain of 9 cells, 16 taps, 49 leaf buffers, depth 11
   router squares: 46 cells moved off a square's edge, 2 without room

.. list-table:: Worst core slack at ss, 12.0 ns (ns)
   :header-rows: 1

   * - stage
     - worst core slack
     - endpoint
   * - global placement, ideal clocks
     - +0.402
     - ``g_slice[1].u_fifo/holds_twelve_q``
   * - detailed placement, ideal clocks
     - +0.271
     - the same
   * - clock tree, before and after its repair
     - -0.166, +0.092
     - the same
   * - global routing, before repair
     - -4.331
     - ``u_cfg/aborted_q``
   * - global routing, after ``repair_design``
     - -1.801
     - ``g_slice[6].u_fifo/holds_twelve_q``
   * - global routing, after ``repair_timing``
     - +0.003
     - the same

The pop decision was the worst core path from global placement on, 0.86 ns worse than in the first placement. Its end in the lane is not the single select that the specification places there. In the synthesized netlist the pop enters lane 1's ``holds_twelve_q`` through six gates (``o21ai_0``, ``o211ai_1``, ``maj3_1``, ``a22oi_1``, ``o31ai_1``, ``a21oi_1``, 2.27 ns without wires, OpenSTA on ``1_2_yosys.v``). Synthesis merged the two 12-word comparisons with the select, since it does not know that the pop arrives late. With the candidates of the valid and 12-word bits kept as nets of their own (commit 9f06989), the flow's synthesis gives three gates (``nand2b_1``, ``o211ai_1``, ``nand3_1``, 0.68 ns). That change has not been laid out.

Global routing ran its 50 extra iterations again and ended with 111 gcells of overflow (80 on met3, 30 on met4, 1 on met2) at 38.5% usage. The repair that follows it added 224 buffers and resized 148 cells for slew and capacitance, and 3 buffers and 42 upsized cells for setup, and 41 hold buffers, then 156 buffers at the SRAM inputs. The incremental route after that stopped the stage:

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: route.tcl, 234 GRT-0232

The sign-off step of ``make signoff`` then started the stage again from the same database, and the run was stopped there. The project's RTL checks of that ``make signoff`` passed at both grades (``fourstate-78mhz``, ``latency-78mhz``, ``fourstate-83mhz``, ``latency-83mhz`` in ``pnr/signoff/summary.txt``). No layout check ran.

What the clock tree could give back
-----------------------------------

The derate after pessimism removal costs a cross-strip path about 0.37 ns (run r14): 5% of the late launch and the early capture clock below ``core_clk_root``, about 3.7 ns each way. In run r15's worst crossbar path at 12.0 ns the launch clock spends 1.74 ns in the six inverters from the root to tap 1, 0.45 ns in the tap's register buffer, and 1.71 ns in the tree builder's part below it, of which 0.41 ns are two ``clkbuf_2`` balancing cells (``grade_paths/83mhz/failing.rpt`` of r15). For a path from lane 1 to lane 7 the common part ends at the root wherever the lanes' taps stand, so only a shorter tree below the root helps. Without the balancing cells and with one level fewer in the builder's part, about 0.8 ns each way, the derate would fall by about 0.08 ns. The tree's structure can therefore give back about 0.1 ns on these paths, against the 0.3 to 2.3 ns that the RTL changes of this run gain on each class at placement.

Diagnosis of the second global route
------------------------------------

The same global route was run again on the clock tree stage's database (50 extra iterations, ``estimate_parasitics -global_routing``), and its register clock arrivals read. 807 core clock pins arrive after 7.0 ns, against a mean of 6.17 ns and a spread of 5.43 to 5.96 ns in run r15 at the same stage. The latest are lane 3's queue entries, at 8.01 ns. On their clock path ``core_clk_tap_3`` drives a net of 1.52 pF at 1.14 ns of slew, and the tap's buffer for the north band's clock gates takes 2.18 ns:

::

     5    1.523    1.139    0.460   15.395 ^ core_clk_tap_3/Y (sky130_fd_sc_hd__clkinv_16)
     1    0.011    0.123    2.179   17.574 ^ core_clk_tap_3_north_gates/X (sky130_fd_sc_hd__clkbuf_16)

The tap stands in the channel between banks 2 and 3 at (2262.7, 416.2) um, and its loads in the north band, at (2470.7, 835.0) and (2636.3, 764.3) um. Clock nets are held to met3 and met4, and those layers carry 110 of the 111 overflowed gcells, so the tap's net was routed a long way round. The channels between the banks hold the clock taps and every net between the bands. Line control's region puts its buses to the configuration crossing and the packer in the south band, but its nets to the deskew and the queues, and the reset trees' taps for the far band, cross the macro row through the middle channels. Which of these fills met3 and met4 there was not separated. Run r18 separated them at global routing: with line control free the overflow stayed, and without the crossbar's repeater taps it went (``runs/r18_congestion_at_global_route.rst``).

Not run
-------

No detailed routing, closing ECO, extraction, sign-off or layout check ran on the new RTL, so neither grade has figures from this run, and ``runs/signoff.csv`` and ``tb/pending`` keep run r15's. CI passed on clean clones of 639b85f (1,796 s) and b36e53b (1,602 s), each with this run beside it.
