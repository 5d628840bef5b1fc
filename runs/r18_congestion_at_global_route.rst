Run r18: the cause of global routing's overflow
===============================================

Run r17 stopped in global routing, and its diagnosis left three candidates for the congestion next to the macro row: line control's nets between the bands, the reset taps that cross the row, and the repeater taps of the crossbar. This run separated them at global routing, which is where the rule for this work judges an idea, and went no further. A clone of commit 9f06989 (the kept candidates of the status register) with line control placed freely, as in run r15, was taken through ``make build/pnr/5_1_groute.odb THREADS=10``. The same clone with ``flow/repeaters.tcl`` and ``REPEATER_CELL`` of commit d8aa6ed, a ``buf_8`` chain whose repeaters drive their columns' loads, was then taken from detailed placement to the same stage at twelve threads. Both keep the planned reset trees. Logs named below are in the clone's build folder.

.. list-table:: Global routing at 12.0 ns
   :header-rows: 1

   * - figure
     - ``inv_16`` chain with taps
     - ``buf_8`` chain
   * - repeaters after detailed placement
     - 5,072 (2,514 taps)
     - 3,439
   * - design area after detailed placement
     - 2,952,593 um2
     - 2,927,434 um2
   * - worst core slack after the clock tree
     - +0.638 (``u_packer/wait_q[5]``)
     - +0.638 (the same)
   * - overflow after 50 extra iterations
     - 251 gcells (18 met1, 109 met2, 41 met3, 83 met4)
     - none, after 18 iterations
   * - usage
     - 36.96%
     - 34.38%
   * - core clock arrivals
     - 5.670 to 6.286 ns
     - 5.589 to 6.067 ns
   * - worst core slack before repair, global routing parasitics
     - -1.689 (``u_line/dropped_event``), TNS -64.05
     - +0.270 (``g_slice[7].u_fifo/holds_twelve_q``)
   * - at the end of the stage
     - not reached (stopped)
     - +0.196 (the same), no setup or hold miss

With the taps, 482 of the report's source entries were repeater nets, and nearly all overflowed gcells lay between y = 600 and 700 um, in the 40 um between the macro row and the slices' regions, most of them at the mouth of the channel between banks 0 and 1 (x = 700 to 900 um). That is where the crossbar's multiplexers, and so the repeaters at their columns' centroids, stand. The taps doubled the cells there, and the plan's search for a free square reached two rows of squares up and down instead of one. With line control free the overflow remained, so its region was not the cause. Without the taps global routing needed no overflow to be left and the core clock spread stayed at 0.48 ns, against 2.4 ns in run r17.

The flow of the next commit therefore goes back to the ``buf_8`` chain and leaves line control free. The crossbar path that the taps had shortened keeps the gain of the bank's write register, which loads in every cycle and gives the valid one flop to drive (2.3 ns in run r15).

With the kept candidates of the status register the pop decision was no longer the worst core path after the clock tree: the packer's ``ppi_ready`` path was, at +0.638 ns, where run r17 had the pop decision at +0.092 ns. At the end of global routing the pop decision is the worst core path again, at +0.196 ns.

Not run: detailed routing, the closing ECO and sign-off. The clone's ``flow/repeaters.tcl`` and Makefile differ from the next commit only in comments and in the settings list, which named the tap cells that the ``buf_8`` plan does not read.
