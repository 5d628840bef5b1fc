r01: trial synthesis and queue depth
====================================

The first synthesis of the full RTL on the approved cells (ORFS synthesis, slang front end, ``SYNTH_HIERARCHICAL = 1``, no adder map) was made with the ABC area script and ``REORDER_DEPTH`` 8, as planned. It gave 44,174 cells without buffers and ties, well above the planned 35,000, and no depth in the accepted range of 4 to 16 came near it (40,916 at 4, 52,664 at 16).

The same RTL was then synthesized with ABC's default script (``ABC_AREA = 0``) at depths 8, 12 and 14, each in a folder of its own. Timing was estimated on each netlist with high-fanout nets buffered, ideal clocks and no wire load, at the slow corner (ss, 1.60 V, 100 C) with the functional constraints.

.. list-table::
   :header-rows: 1

   * - script
     - depth
     - logic cells
     - all cells
     - flops
     - cell area (um2)
     - core_clk slack (ns)
   * - area (``ABC_AREA = 1``)
     - 8
     - 44,174
     - 46,030
     - 9,609
     - 385,925
     - 4.05
   * - default
     - 8
     - 31,025
     - 33,246
     - 9,584
     - 373,679
     -
   * - default
     - 12
     - 33,872
     - 36,201
     - 10,788
     - 408,753
     -
   * - default
     - 14
     - 35,226
     - 37,647
     - 11,390
     - 426,264
     - 3.59

The default script gives 30% fewer cells for 3% less area and loses 0.46 ns of core slack in this estimate, against 12.8 ns. It was taken, and ``REORDER_DEPTH`` was set to 14, whose 35,226 logic cells lie nearest the planned 35,000. The queues hold at most 3 pairs at full rate (bench ``workload_block``), so 11 entries of each queue hold nothing in normal operation, as the design review foresaw (R11). rx_clk had 11.56 ns of slack and hclk 4.68 ns in both estimates.

Not checked in this run: wire delays, scan flops and clock trees, which the placed run adds.
