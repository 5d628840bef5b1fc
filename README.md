# Dalea-BRG

Dalea-BRG is the Sub-LVDS to MIPI CSI-2 bridge core of the camera converter chip. It takes eight lanes of raw 12-bit sensor words at 48 MHz, finds each lane's word alignment, deskews the lanes, writes every line at its true column addresses into a two-line buffer of eight 512x32 SRAMs, and sends it as one RAW12 long packet with header ECC and CRC-16 over a 16-bit-per-lane PPI to a four-lane D-PHY transmitter at 78 MHz. An AHB-Lite slave holds the settings, status and error counters. The block is closed flat on sky130hd, restricted to the fab's yield-approved cells, with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros in one row across a 6:1 strip.

![routed design](doc/images/routed.png)

The routed layout of the release run r11 after the closing ECO, made by `make images`: the eight SRAMs in one row whose centre lies 77.33 um south of the middle of the strip, the lane slices above their banks in the north band under the receiver pins, the register block at the west end, the reader, gather and packer in the east third of the south band by the PPI pins. `doc/images/placed.png` shows the placement in the same bands.

**Release 1.1 is commit dbf283e, and it is signed off.** The release run r11 (`make signoff THREADS=12` on a clean checkout of dbf283e in an empty build folder, 123 minutes, with `--release`) ended with `SIGNOFF PASS dalea_brg: 30 passed; not applicable: frozen, rebuilt, levels, faults`, and every one of the project's own checks passed. It ran in a checkout beside the locked limits, so the lock check passed, and its figures matched the record. `signoff/pending` is empty. Against release 1.0 (commit 27706fc, run r09, two items open) the crossbar's repeaters now start one chain each way from the driver, and the closing ECO repairs once more on its own extraction of the routed layout and runs again when the router finds a pin without an access point (`runs/r10_launch_repeaters.rst`). The record that the release run compares with, `runs/signoff.csv`, was written by run r10 from the same flow.

The RTL is frozen at commit 74027e5, the last change to `rtl/` (the deskew pop pipelined through a register in each lane's skew FIFO). The outline is fixed: die 6022.32 x 995.52 um (5,995,340 um2).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 12.8 ns at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | setup +0.034 ns (`g_slice[1].u_fifo/head_valid_q` to `g_slice[7].u_fifo/keep_q`, the pop decision) | r11 sign-off |
| rx and AHB clocks | 20.83 ns and 25.0 ns | rx_clk +6.19 ns, hclk +0.67 ns, recovery +1.82 ns | r11 flow extraction of `7_eco`, sign-off for recovery |
| hold | 50 ps uncertainty, ss and ff, both modes | +0.100 ns worst (ff), +0.205 ns (tt), +0.402 ns (ss) | r11 sign-off |
| shift mode | every clock at 50 ns | setup +5.24 ns, hold +0.100 ns | r11 sign-off |
| slew, capacitance | Liberty's and the SDC's 1.5 ns | no pin over in either mode at any corner; worst slew 0.496 ns at ss (`addr0[8]` of bank 6, an SRAM input held to 1.5 ns by the SDC), worst capacitance 23.8 fF against 27.5 fF | r11 sign-off |
| antenna | no violation | 0 nets over the ratio | r11 sign-off |
| throughput | 8 lanes x 48 MHz, no loss in either lane map | 32-line frames at full rate bit exact in both maps, on the RTL and on both netlists | r11 sign-off bench and gatesim |
| packet length, 4,096 pixels | at most 780 core cycles | 769 cycles | r11 sign-off `bench_max_packet_cycles` |
| read issue to PPI word | 6 core cycles | 6 cycles | r11 own check `latency` |
| core-domain skew | within 0.7 ns at every corner | 0.639 ns at ss, 0.445 ns at tt, 0.264 ns at ff (with derates below the spine) | r11 own check `clock-report` |
| clock-pin slew | at most 150 ps at tt | 124.8 ps worst | r11 sign-off `clocks` |
| insertion delay | | mean arrival at ss / tt / ff: core 5.05 / 3.01 / 1.96 ns, rx 4.41 / 2.71 / 1.68 ns, hclk 2.47 / 1.45 / 0.96 ns, with 564 balancing cells on core and 304 on rx | r11 own check `clock-report` |
| registers at port paths | within 300 ps of the mean arrival | 0.116 ns | r11 sign-off `clocks` |
| static IR drop | within 3% per rail at 6 mW per SRAM | 0.75% (13.5 mV) on VGND, 0.70% on VPWR, fed at the west and east ends of the 72 met5 straps | r11 sign-off `ir` |
| power | | 147.0 mW on the workload, of which 82.7 mW in the SRAMs (estimate: typical-only SRAM view) | r11 sign-off `power` |
| size | about 35,000 cells | 35,921 logic cells (38,414 with buffers and ties), `REORDER_DEPTH` 14 | r11 sign-off `size` |
| approved cells | no banned cell at any checkpoint | 0 banned cells in the synthesized netlist, at every stage database from the floorplan to the ECO (479,468 instances of 169 kinds in `7_eco`, repeaters, clock, hold and ECO cells included) and in the hand-off netlist | r11 own check `cell-proof` |
| outline | die area within the goal of 5,995,341 um2 | 5,995,340 um2, die 6022.32 x 995.52 um, 51.4% utilization | r11 sign-off `goals`, `placement` |
| DRC and LVS | clean | 0 markers, LVS clean (SRAMs as black boxes) | r11 sign-off |
| coverage | 90% of lines and branches | 99.6% lines, 98.6% branches | r11 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 19 of 20 (95%) | r11 sign-off |

Figures that rest on the SRAM's typical-only timing view or on its stated 6 mW are estimates. Detailed results are in `runs/`, and `runs/signoff.csv` holds the figures that sign-off recorded in run r10, which the release run matched.

Known weaknesses:

- The pop decision, a round trip from the lanes' FIFO heads through the deskew to lane 7, keeps the worst core path at +0.034 ns. It was +0.125 ns before the closing ECO and -0.039 ns after its first round, so the final round on the ECO's own extraction is what closes it (`runs/r10_launch_repeaters.rst`).
- The ECO's incremental route meets `DRT-1231` (a pin without an access point) on reset pins of registers: once in r10 and in r11, and twice on a copy of the r07 database. Each time the step ran again with the nets around that cell routed again and then completed. The step is tried at most four times, and a fourth miss stops the run.
- CI (`.ci/run` in a clean clone with an empty HOME) took 27 minutes 24 seconds when commit 4bbde08 landed, against the target of about 20. Global placement is most of it, and nearly all of that is the `repair_design` calls of timing-driven placement: in a timed log of the placement step at three threads, the first call began 20 seconds in and was still running ten minutes later, when the step was stopped. A clean clone of commit dbf283e passed `.ci/run` with an empty HOME in 23 minutes 0 seconds, with the release run r11 in global placement beside it, and one of commit 3a4a2a1 in 21 minutes 55 seconds with nothing beside it.
- LVS compares no devices, so the SRAM layouts were not compared with a schematic.

## Building

The tools are the installed `signoff` command, which is the project's sign-off, OpenROAD and OpenROAD-flow-scripts, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, Magic and Python 3. The PDK is sky130A from `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the project's RTL checks, the flow through scan stitching, and then sign-off's early check, the floorplan check with its two bad inputs, the scan shift checks and the check of sign-off's power feed points with its bad input on the stitched database |
| `make synth` | ORFS synthesis on the approved cells, with the approved-cell proof |
| `make place` | floorplan, power grid, taps, scan flops, global placement in the plan's bands, scan stitching, repeaters on the nets that cross the strip and detailed placement |
| `make power-sources` | rewrites `signoff/dalea_brg.power.toml` from the feed points of the power grid stage (generated file) |
| `make cts route finish` | clock trees, timing repair, routing, fill and the final database, DEF and GDS |
| `make eco` | sign-off's extraction of the final layout, then the closing ECO on the routed database against it, with a final round on the ECO's own extraction |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty and SPEF at three corners, netlist, SDC by mode, the pin order and the approved-cell list, then the views check and the comparison of the models with the block's own timing |
| `make signoff` | every stage from a clean checkout, the views, `signoff run` (with `--record` while `signoff/pending` holds rows, with `--release` once it is empty; `SIGNOFF_FLAGS=--record` renews the record) and the project's own checks |
| `make images` | the pictures in `doc/images` from the placed and the handed-off database (needs ImageMagick's `convert`) |
| `make bench` | the testbench's eleven runs and the skew FIFO unit bench in Verilator |

Results go to `build/`, which is not committed. The cell-list script is `flow/cell_list.py`, and the approved-cell proof is `flow/checks/approved_cells.py`.

## Hand-off views

`make views` (and `make signoff`) writes them to `build/pnr/views` from the closing ECO's database: `dalea_brg.gds`, the LEF abstract `dalea_brg.lef`, Liberty models and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist `dalea_brg.v`, `dalea_brg_func.sdc` and `dalea_brg_shift.sdc`, the pin order `dalea_brg_pins.tsv` and the approved-cell list with its script in `cells/`. `doc/integration.rst` describes them.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, wire parasitics and the derivation of sizes, rates and margins.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/verification.rst`: the reference model, the test cases, the bench runs and the known weaknesses.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: the integration notes, with the views, pin order, clocks, resets, PHY timing, power and scan.
