# Dalea-BRG

Dalea-BRG is the Sub-LVDS to MIPI CSI-2 bridge core of the camera converter chip. It takes eight lanes of raw 12-bit sensor words at 48 MHz, finds each lane's word alignment, deskews the lanes, writes every line at its true column addresses into a two-line buffer of eight 512x32 SRAMs, and sends it as one RAW12 long packet with header ECC and CRC-16 over a 16-bit-per-lane PPI to a four-lane D-PHY transmitter at 78 MHz. An AHB-Lite slave holds the settings, status and error counters. The block is closed flat on sky130hd, restricted to the fab's yield-approved cells, with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros in one row across a 6:1 strip.

![routed design](doc/images/routed.png)

The routed layout of run r02, before the closing ECO: the SRAM row across the middle, the receiver pins along the north edge in lane order, the PPI pins in the east third of the south edge and the AHB-Lite, reset and scan pins on the west edge.

**Status: not signed off.** The last whole sign-off run (r04, `signoff run signoff/dalea_brg.toml -D pnr=build/run02 -D final=7_eco`, on the database of the closing ECO) leaves two checks open: setup at the slow corner misses by 0.031 ns on 2 endpoints, and 2,816 pins exceed the 1.5 ns slew limit on the crossbar's placement buffers. Twenty-six checks pass, among them drc, lvs, routing, antenna, gatesim, equivalence, crossings and IR drop. The run's own verdict was SIGNOFF FAIL, because two pending rows (the antenna net and the missing record) no longer had anything under them. Both rows were removed after it, and no run has been made since. `signoff/pending` lists each open item with its figure, and `runs/` records each run.

The RTL is frozen at commit 705b43b, the last change to `rtl/`. The frozen floorplan's die is 6022.32 x 995.52 um (5,995,340 um2).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 12.8 ns at ss, 1.60 V, 100 C with 5% OCV | setup -0.031 ns, 2 endpoints (-0.386 ns before the ECO), open | r04 sign-off |
| rx and AHB clocks | 20.83 ns and 25.0 ns | met (hclk +0.20 ns, rx_clk +7.1 ns) | r04 sign-off |
| hold | 50 ps uncertainty, slow and fast corners | +0.057 ns worst (ff) | r04 sign-off |
| shift mode | every clock at 50 ns | setup +5.16 ns, hold +0.057 ns | r04 sign-off |
| slew, capacitance | Liberty's and the SDC's 1.5 ns | 2,816 pins over at ss, bank 4 `dout1[7]` 31.9 fF against 27.6 fF, open | r04 sign-off |
| throughput | 8 lanes x 48 MHz, no loss in either lane map | 32-line frames at full rate bit exact in both maps, on the RTL and on both netlists | sign-off bench and gatesim |
| packet length, 4,096 pixels | at most 780 core cycles | 769 cycles | sign-off `bench_max_packet_cycles` |
| read issue to PPI word | at most 6 core cycles | 6 cycles | `make latency` |
| core-domain skew | within 0.7 ns | 0.680 ns at ss, 0.411 ns at tt, 0.321 ns at ff | `make clock-report` on the r04 database |
| registers at port paths | within 300 ps of the mean arrival (500 ps with macros) | 0.145 ns | r04 sign-off `clocks` |
| static IR drop | within 3% per rail at 6 mW per SRAM | 0.81% (14.7 mV), fed at the west and east ends of the met5 straps | r04 sign-off `ir` |
| power | | 144.2 mW on the workload, of which 82.8 mW in the SRAMs (estimate: typical-only SRAM view) | r04 sign-off `power` |
| size | about 35,000 cells | 35,208 logic cells (37,647 with buffers and ties), `REORDER_DEPTH` 14 | r01, sign-off `size` |
| approved cells | no banned cell at any checkpoint | 0 banned cells at every stage database | `.proof` of each stage |
| outline | strip of about 6:1, 46% starting utilization | die 6022.32 x 995.52 um, aspect 6.05, 46.0% at the floorplan, 50.8% placed | r04 sign-off `placement` |
| DRC and LVS | clean | 0 markers, LVS clean (SRAMs as black boxes) | r02 and r04 sign-off |
| coverage | 90% of lines and branches | 99.6% lines, 98.6% branches | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off |

Figures that rest on the SRAM's typical-only timing view or on its stated 6 mW are estimates. Detailed results are in `runs/`.

## Building

The tools are the installed `signoff` command, which is the project's sign-off, OpenROAD and OpenROAD-flow-scripts, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, Magic and Python 3. The PDK is sky130A from `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through scan stitching with the floorplan check, sign-off's early check on the stitched database, and the project's own checks |
| `make synth` | ORFS synthesis on the approved cells, with the approved-cell proof |
| `make place` | floorplan, power grid, taps, scan flops, global placement, scan stitching and detailed placement |
| `make cts route finish` | clock trees, timing repair, routing, fill and the final database, DEF and GDS |
| `make eco` | the closing ECO on the routed database, against the parasitics of the last sign-off run on it (`ECO_SPEF_DIR`) |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty and SPEF at three corners, netlist, SDC by mode, the pin order and the approved-cell list, then the views check and the comparison of the models with the block's own timing |
| `make signoff` | every stage from a clean checkout, then `signoff run` and the project's own checks |
| `make bench` | the testbench's eleven runs in Verilator |

Results go to `build/`, which is not committed. The cell-list script is `flow/cell_list.py`, and the approved-cell proof is `flow/checks/approved_cells.py`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and the derivation of sizes, rates and margins.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/verification.rst`: the reference model, the test cases and the bench runs.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: the integration notes, with the views, pin order, clocks, resets, PHY timing, power and scan.
