# Dalea-BRG

Dalea-BRG is the Sub-LVDS to MIPI CSI-2 bridge core of the camera converter chip. It takes eight lanes of raw 12-bit sensor words at 48 MHz, finds each lane's word alignment, deskews the lanes, writes every line at its true column addresses into a two-line buffer of eight 512x32 SRAMs, and sends it as one RAW12 long packet with header ECC and CRC-16 over a 16-bit-per-lane PPI to a four-lane D-PHY transmitter at 78 MHz. An AHB-Lite slave holds the settings, status and error counters. The block is closed flat on sky130hd, restricted to the fab's yield-approved cells, with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros in one row across a 6:1 strip.

![placed design](doc/images/placed.png)

The picture shows the placed design of run r02: the SRAM row across the middle, the lane logic in the north band, the receiver pins along the north edge in lane order, and the PPI pins in the east third of the south edge.

**Status: not signed off.** The results below are from the runs named in each row; `signoff/pending` and `tb/pending` list every open item with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 12.8 ns (78 MHz) | see below | |
| throughput | 8 lanes x 48 MHz, no loss in either lane map | 32-line frames at full rate bit exact in both maps | bench `workload_interleaved`, `workload_block` |
| packet length, 4,096 pixels | at most 780 core cycles | 769 cycles | bench, figure `bench_packet_cycles` |
| read issue to PPI word | at most 6 core cycles | 6 cycles | `make latency` |
| size | about 35,000 cells | 35,216 logic cells (37,655 with buffers and ties), `REORDER_DEPTH` 14 | r01, r02 synthesis |
| approved cells | no banned cell at any checkpoint | 0 banned cells at synthesis, floorplan, grid, scan, placement | r02 |
| reorder queue occupancy | rates hold at depths 4 to 16 | peak 1 (interleaved), 3 (block); rates hold at 4 and 16 | bench, `make test-depth` |
| outline | strip of about 6:1, 46% starting utilization | die 6022.32 x 981.92 um, aspect 6.13, 45.9% | r02 floorplan |

## Building

The tools are the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout and Python 3. The PDK is sky130A from `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through scan stitching with the floorplan check, sign-off's early check on the stitched database, and the project's own checks |
| `make synth` | ORFS synthesis on the approved cells, with the approved-cell proof |
| `make place` | floorplan, power grid, taps, scan flops, global placement, scan stitching and detailed placement |
| `make cts route finish` | clock trees, timing repair, routing, fill and the final database, DEF and GDS |
| `make bench` | the testbench's ten runs in Verilator |

Results go to `build/`, which is not committed.
