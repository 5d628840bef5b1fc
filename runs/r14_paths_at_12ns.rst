Run r14: release 1.2's layout timed at 12.0 ns
==============================================

The 83.3 MHz grade runs ``core_clk`` at 12.0 ns on the layout of release 1.2. Every other clock, budget, uncertainty and derate stays as at 78 MHz, and the crossings and reset ports are bounded by the core period. Run r14 timed the routed database of release 1.2, ``build/eco/pnr/8_eco.odb`` of a build of commit b05d65c (run r13), with sign-off's slow-corner extraction of run r13. The constraints of commit a65f74f were read, ``constraints/grade_78mhz.sdc`` or ``constraints/grade_83mhz.sdc`` before ``constraints/func.sdc``. The session is ``flow/checks/grade_paths.tcl`` (OpenROAD, four threads, 25 s for each period), and ``flow/checks/grade_paths.py`` sorts its report of failing endpoints into classes. No RTL, constraint or flow script was changed. Reports named below are in each period's report folder, ``78mhz/`` or ``83mhz/``.

Sign-off at 12.8 ns
-------------------

The session reads the libraries, layout and SPEF that sign-off's timing step reads, with the SPEF's own divider, and takes every clock and derate from the constraints. With the 78 MHz grade it gives the worst slack of run r13's ``setup.rpt`` and ``hold.rpt`` at ss in every path group, to the last digit (``78mhz/summary.txt``):

::

   worst max setup core_clk core_clk 0.0336 g_slice[7].u_fifo/keep_q$_DFF_PN0_/D
   worst max setup hclk hclk 0.6655 u_regs/hrdata[9]$_DFF_PN0_/D
   worst max recovery hclk hclk 1.8187 u_cfg/send_q[17]$_DFFE_PN0P_/RESET_B
   worst max setup rx_clk hclk 5.2405 u_cfg/u_sync_locked/stage1_q[7]$_DFF_PN0_/D
   worst max setup rx_clk rx_clk 6.1892 g_slice[2].u_align/in_blanking$_DFFE_PN0P_/D

The first session did not match. It gave +0.6825 ns for ``hclk`` and +1.8357 ns for recovery, although ``core_clk`` was already at +0.0336 ns. In ``8_eco.odb`` the clock nets below the queue entries' and FIFO rows' clock gates carry escaped slashes in their names, which sign-off's export turns into plain slashes before extraction. The SPEF's names of 1,001 nets were therefore not found (``STA-1650``) and those nets went without parasitics. The session now renames them as sign-off does, in memory only, and stops on any SPEF net that it cannot find. On sign-off's exported copy of the layout it writes the same summary and failing-endpoint report at 12.0 ns.

Failing endpoints at 12.0 ns
----------------------------

Only ``core_clk`` fails, with 125 endpoints (``83mhz/groups.txt``) and a total negative slack of -29.7338 ns (``83mhz/summary.txt``):

::

   group asynchronous: worst 1.8187 ns, 0 failing endpoints, total 0.0000 ns
   group core_clk: worst -0.7664 ns, 125 failing endpoints, total -29.7341 ns
   group hclk: worst 0.6655 ns, 0 failing endpoints, total 0.0000 ns
   group path delay: worst 4.4405 ns, 0 failing endpoints, total 0.0000 ns
   group rx_clk: worst 6.1892 ns, 0 failing endpoints, total 0.0000 ns

The layout and clock arrivals do not change with the period, so every core path loses exactly 0.8 ns. The pop decision goes from +0.0336 to -0.7664 ns, the slot broadcast into lane 6's queue from +0.1830 to -0.6170 ns, and lane 7's pop into lane 0 from +0.1855 to -0.6145 ns (``78mhz/setup.rpt``, ``83mhz/endpoints.tsv``). Each failing endpoint was sorted by the unit that launches its path, the units that the path passes, and the unit that captures it (``83mhz/classes.tsv``). Lane numbers are left out of the class. The table splits the worst path of each class. Cells include the launching register's clock-to-output delay, buffers are the placer's and the resizer's, skew is the capture clock pin's nominal arrival less the launch clock pin's, and derate is what the 5% derates cost on the clock paths after pessimism removal.

.. list-table:: Classes at 12.0 ns (r14, ``83mhz/classes.tsv``), times in ns
   :header-rows: 1

   * - class
     - endpoints
     - worst slack
     - cells
     - wires
     - buffers
     - setup and uncertainty
     - skew
     - derate
   * - pop decision: ``g_slice[k].u_fifo`` through ``u_deskew`` to ``g_slice[k].u_fifo`` (``keep_q``, ``pop_q``)
     - 6
     - -0.7664
     - 7.638
     - 1.041
     - 2.624
     - 1.083
     - -0.012
     - 0.368
   * - slot broadcast: ``u_sched/slot_bank`` to ``g_slice[k].u_queue``
     - 110
     - -0.6170
     - 5.763
     - 0.778
     - 4.884
     - 0.921
     - +0.103
     - 0.373
   * - line settings: ``u_line`` (``line_width16``, ``line_map``) to ``g_slice[k].u_queue/pair_index_q``
     - 5
     - -0.4409
     - 4.625
     - 1.001
     - 5.155
     - 1.328
     - +0.034
     - 0.366
   * - ``ppi_ready[3]`` through ``u_packer`` to ``u_read`` (``last_q``, ``read_addr``)
     - 2
     - -0.2581
     - 3.985
     - 0.376
     - 0.807
     - 0.681
     - -0.005
     - 0.505
   * - lane status into the deskew: ``g_slice[7].u_fifo/pop_q`` to ``u_deskew/decision_q``
     - 2
     - -0.1466
     - 7.278
     - 0.503
     - 3.232
     - 0.862
     - +0.101
     - 0.373

No failing path passes a repeater (``83mhz/failing.rpt`` names none). The repeaters carry the crossbar broadcast and the read address, while the lane status, the slot bank and the line width kept the placer's buffers (specification, section Repeaters). In the ``ppi_ready`` path the external 5.8 ns, the port's 0.100 ns and its input buffer (0.454 ns, counted among the buffers) come before the logic.

The pop decision is the path of the specification's section Pop pipeline, from a lane's output registers through its head select to the deskew and back to a pop register. Lane 1's ``head_valid_q`` is an ``sdfrtp_1`` with 11 loads (1.081 ns), and three single-drive cells of the head select follow it (``nor2b_1``, ``a21oi_1``, ``inv_1``, 1.812 ns). In the deskew an ``a31oi_4`` takes 1.171 ns at 1.193 ns of slew into 0.104 pF. Three placer buffers then carry the decision to lane 7 and fan it out to 34 loads, 2.045 ns from the ``o22ai_4`` output to ``place9292/X`` (1.478 ns of cells, 0.567 ns of wire). The lines of ``83mhz/failing.rpt``:

::

    11    0.0458    0.4432    1.0808    6.3391 v g_slice[1].u_fifo/head_valid_q$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
     3    0.0561    0.5007    0.6898    8.1536 v g_slice[1].u_fifo/_1152_/Y (sky130_fd_sc_hd__inv_1)
     1    0.1044    1.1930    1.1713   10.0244 ^ u_deskew/_211_/Y (sky130_fd_sc_hd__a31oi_4)
    34    0.3528    0.2557    0.5304   15.2185 v place9292/X (sky130_fd_sc_hd__buf_16)
                                         -0.7664   slack (VIOLATED)

Lane 7's pop into lane 0 (-0.6145 ns) and into the deskew's ``decision_q`` (-0.1466 ns) start at lane 7's ``pop_q`` (0.955 ns) and spend 2.270 ns in that lane's head select (``inv_1``, ``or3_1``, ``a31o_2``) before the deskew.

The scheduler's slot registers are shared between lanes. Synthesis merged equal slot bits, and release 1.2's netlist (``build/eco/pnr/8_eco.v`` of run r13) holds 14 of the 24. ``slot_bank[18]`` launches the failing paths into lanes 0, 2 and 6 and ``slot_bank[16]`` those into lanes 1 and 5 (r14, ``83mhz/endpoints.tsv``). In the worst path the ``sdfrtp_4`` takes 1.240 ns into 0.126 pF, and 2.924 ns then pass from its output to the last of three placer buffers at lane 6's queue (2.201 ns of cells, 0.723 ns of wire). The queue's own release select follows, with an ``or3_1`` driving 7 loads (1.455 ns) and three placer ``buf_2`` driving 7 to 12 loads (2.683 ns). The line settings take 6.143 ns in eight buffers and their wires from ``u_line/line_width16[3]`` to lane 7's queue, after 1.343 ns of clock-to-output. The queue then forms the line's first pair index, 7 x W/16, in 3.295 ns, and its ``sedfxtp_1`` needs 0.928 ns of setup. The ``ppi_ready`` path spends 3.985 ns in three cells of the packer and four of the reader, among them an ``or3_1`` of 0.906 ns, and 0.376 ns in wires.

Clock
-----

Every core class but ``ppi_ready`` splits at ``core_clk_root/Y``, the end of the spine, which arrives at 1.3854 ns late and 1.2535 ns early. Pessimism removal gives back the 0.1319 ns between the two, and the derate on the rest of both clock paths is kept. In the pop decision the launch clock pin is at 5.2583 ns (late) and the capture pin at 4.7459 ns (early), 0.512 ns apart. Nominally the capture pin is only 0.012 ns earlier. Of the 0.512 ns, 0.368 ns is the derate below the root, on 3.873 ns of launch and 3.492 ns of capture clock path, and 0.132 ns is the spine's, which pessimism removal returns. The mean insertion delay at ss is 5.0486 ns over 7,321 registers, with 564 balancing cells (``83mhz/summary.txt``). The derate therefore costs 5% of about 3.7 ns each way, the insertion less the spine, and not of the whole 5.05 ns. The nominal skews of the worst paths lie between -0.012 and +0.103 ns, so no class fails for skew. The ``ppi_ready`` path is timed from the SDC's reference register on ``core_clk_tap_7`` to ``u_read`` on ``core_clk_tap_5``, and no pessimism is removed between the two clocks, so all 0.505 ns of its clock derate is kept.

Other groups, ports and hold
----------------------------

.. list-table:: Worst setup slack at ss (r14, ``78mhz/`` and ``83mhz/``: ``summary.txt``, ``ports.rpt``, ``crossings.rpt``), in ns
   :header-rows: 1

   * - path
     - 12.8 ns
     - 12.0 ns
   * - ``core_clk``
     - +0.0336
     - -0.7664
   * - ``rx_clk``
     - +6.1892
     - +6.1892
   * - ``hclk``
     - +0.6655
     - +0.6655
   * - PPI outputs (``ppi_data[62]``)
     - +3.2349
     - +2.4349
   * - ``ppi_ready`` (``ppi_ready[3]`` to ``u_read/last_q``)
     - +0.5419
     - -0.2581
   * - ``rx_word`` inputs (``rx_word[33]``)
     - +8.7982
     - +8.7982
   * - AHB inputs, setup (``haddr[10]``)
     - +0.6655
     - +0.6655
   * - AHB inputs, recovery (``hresetn``)
     - +1.8187
     - +1.8187
   * - AHB outputs (``hrdata[0]``)
     - +9.0095
     - +9.0095
   * - ``rx_rst_n`` and ``core_rst_n``, bound of one core period
     - +11.9706
     - +11.1706
   * - crossings into ``core_clk``
     - +6.1580
     - +5.3580
   * - crossings into ``rx_clk``
     - +5.8224
     - +5.0224
   * - crossings into ``hclk``
     - +5.2405
     - +4.4405

Hold at ss is the same at both periods (``summary.txt`` of both): +0.4024 ns worst (``hclk``, ``u_regs/phy_timing_q[24]``), +0.5265 ns on ``core_clk``, +0.5075 ns on ``rx_clk`` and +0.4514 ns for removal, as in run r13's ``hold.rpt`` at ss. A hold check compares a launch and a capture of the same clock edge, and the crossings carry no hold check, so the period does not enter it.

Sign-off of both configurations
-------------------------------

The sign-off command was run on the same database under both configurations, each with its own output folder, for the checks that do not need the RTL to match the layout: ``sdc``, ``constrained``, ``exceptions`` and ``crossings`` under ``dalea_brg`` and ``dalea_brg_83mhz``, and ``slack`` under ``dalea_brg_83mhz``. The first four passed under both, with ``max_delays_ns=12.8`` and ``max_delays_ns=12``. ``slack`` gave the same miss as this session, and hold at ff as in run r13:

::

   FAIL  slack        41 of 42 items passed, 206 s
           fail setup/func/ss_100C_1v60: -0.76639 ns (at least 0), g_slice[1].u_fifo/head_valid_q$_DFF_PN0_/Q to g_slice[7].u_fifo/keep_q$_DFF_PN0_/D; 125 of 25320 endpoints miss, by 29.73 ns in all
   figures: period_ns=12 setup_slack_ns=-0.76639 hold_slack_ns=0.10029

Under ``dalea_brg_83mhz`` the early check of release 1.2's stitched database (``3_2_scan_stitch``) passed ``sdc``, ``constrained`` and ``exceptions`` as well. ``signoff/pending`` holds the setup miss as the one open row of ``dalea_brg_83mhz``.

Not run
-------

The session timed only the slow corner in the functional mode. Sign-off's ``slack`` check under ``dalea_brg_83mhz`` covered every mode and corner, and its one miss is the one above. The slew, capacitance, fanout and clock checks and the project's skew report were not run at 12.0 ns, and of sign-off's configuration of the 83.3 MHz grade only the checks above were run. The core scan ports (20% of the period) are not reported apart, and none of them fails at 12.0 ns (``83mhz/failing.rpt`` holds every failing endpoint). No repair was tried, and the proposals below are untried.

Proposed changes
----------------

.. list-table::
   :header-rows: 1

   * - class
     - change
     - reason
   * - pop decision, and lane status into the deskew
     - RTL retiming in the skew FIFO: each lane registers its effective status (valid, markers, epoch, the 12-word bit) for the next cycle, with the pop decision as the last select before that register, so the deskew sees a register and no head select
     - The head select after the output registers is 1.812 ns in lane 1 and 2.270 ns in lane 7, against misses of 0.766 and 0.615 ns, and the select moved to the register's input costs about one gate (``nor2b_1``, 0.345 ns at lane 7's ``keep_q``). The pop timing and the FIFO depth bound of the specification's section Pop pipeline stay as they are. Placement gives nothing here, since the path runs from lane 1 through the middle of the strip to lane 7 wherever the deskew stands, and the nominal skew is -0.012 ns.
   * - slot broadcast
     - RTL retiming: the slot register moves from the scheduler into each reorder queue, loaded from the scheduler's phase and the lane map as now, and the eight copies are kept apart in synthesis
     - 2.924 ns of placer buffers and wire plus a 1.240 ns clock-to-output bring the merged ``slot_bank[18]`` to lane 6, against a miss of 0.617 ns. One register serves lanes far apart, so no placement region can put it beside its loads. With the register in the lane, the broadcast has a cycle of its own and the queue's select starts from a local register. Without a keep on the copies, synthesis would merge the equal bits of lanes 0, 2, 4 and 6 again.
   * - line settings
     - RTL pipelining: each reorder queue keeps its own copy of W/16 and the lane map, loaded one cycle after line control's, and takes the line's first pixel one cycle later to match
     - The settings take 6.143 ns of buffers and wire to lane 7 after 1.343 ns of clock-to-output, against a miss of 0.441 ns, and the lane's own logic needs 3.295 ns after them. The queue reads them in the first cycle after line control loads them, so a copy alone would be a cycle late. Each line is then full one cycle later, which the line period absorbs, and the read side and its latency are unchanged. The bench must cover the change.
   * - ``ppi_ready``
     - RTL retiming in the reader: the next read address and the last flag are computed for both values of ``ppi_ready``, which selects between them at the registers' inputs
     - 3.985 ns of logic follows the port and its buffer, against 0.376 ns of wire, so moving the reader toward the pins recovers little. With the select at the register, the path is the input buffer, one gate and its wire, and the packet timing stays cycle for cycle as in the interface document.

The clock structure offers no fix at the cause of any class. Every tenth of a nanosecond taken from the tree below the spine saves about 0.01 ns of derate on each cross-strip path.

Reproducing the run
-------------------

From the checkout, with ``B`` the build folder of a build of commit b05d65c:

::

   make grade-paths GRADE_PATHS_DB=$B/eco/pnr/8_eco.odb \
     GRADE_PATHS_SPEF=$B/eco/pnr/signoff/run/parasitics/ss_100C_1v60.spef

The reports go to ``build/grade_paths/78mhz`` and ``build/grade_paths/83mhz``. Without the two settings the target times the flow's own final database with its sign-off extraction.
