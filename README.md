# Dalea-BRG

Dalea-BRG is the Sub-LVDS to MIPI CSI-2 bridge core of the camera converter chip. It takes eight lanes of raw 12-bit sensor words at 48 MHz, finds each lane's word alignment, deskews the lanes, writes every line at its true column addresses into a two-line buffer of eight 512x32 SRAMs, and sends it as one RAW12 long packet with header ECC and CRC-16 over a 16-bit-per-lane PPI to a four-lane D-PHY transmitter at 78 MHz, or at 83.3 MHz in the faster speed grade. An AHB-Lite slave holds the settings, status and error counters. The block is closed flat on sky130hd, restricted to the fab's yield-approved cells, with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros in one row across a 6:1 strip.

![routed design](doc/images/routed.png)

The routed layout of release 1.2 from the release run r13, made at commit b05d65c by `make images ROUTED_DB=build/eco/pnr/8_eco.odb`: the eight SRAMs in one row whose centre lies 77.33 um south of the middle of the strip, the lane slices above their banks in the north band under the receiver pins, the register block at the west end, the reader, gather and packer in the east third of the south band by the PPI pins. `doc/images/placed.png` shows the placement in the same bands.

**Release 1.2 is commit b05d65c, and it is signed off.** It is release 1.1's layout with one change made as an ECO: every byte of `ppi_data` that `ppi_valid` does not flag reads 0 (interface document, section PPI). The release run r13 took a clean checkout of b05d65c through `make signoff THREADS=12` in an empty build folder (197 minutes). It built and signed release 1.1's layout with its own configuration, `SIGNOFF PASS dalea_brg: 30 passed; not applicable: frozen, rebuilt, levels, faults`, then applied the ECO to that layout and signed it with the ECO's configuration, `SIGNOFF PASS dalea_brg-eco: 31 passed; not applicable: rebuilt, levels, faults`, and every one of the project's own checks passed at both levels. `signoff/pending` was empty at that commit, so both ran with `--release` against the record in `runs/signoff.csv` (release 1.1's rows from run r10, the ECO's from run r12). A clean checkout of b05d65c still builds and signs release 1.2 with `make signoff`.

The ECO (specification, section Releases) added 64 `and2_1` between the PPI registers and the port buffers of `ppi_data`, with their second inputs on the nets of the `ppi_valid` registers, and placed and routed them alone on release 1.1's handed-off database. Sign-off's `[frozen]` check held the ECO's layout to release 1.1's ports, pin shapes, pin order, outline, clock tree and placement: 64 cells added, none moved, removed or resized, 144 nets routed again, with 21 antenna diodes that the frozen figures do not count. Its scripts and patches are in the tree at b05d65c.

**Release 1.1** (commit dbf283e, run r11) is the base of release 1.2. The outline is fixed: die 6022.32 x 995.52 um (5,995,340 um2).

**Release 2.0 is in preparation and is not signed off.** It will be one RTL and one layout in release 1.2's outline, pin order and pin sides, built to the 12.0 ns constraints and signed off twice from one `make signoff`: as `dalea_brg` against the 78 MHz limits, where its slack at 12.8 ns is the grade's margin, and as `dalea_brg_83mhz` against those of the 83.3 MHz grade (specification, section Speed grades). At this commit:

- Closed: each class of core misses of runs r14 and r15 has a change at its cause in the RTL. Each lane registers its effective status for the deskew, with the pop as the last select, and keeps the candidates of that select apart in synthesis. Each reorder queue holds its own slot register and copies of line control's settings, with the pixel stream one cycle later. The bank's write register loads in every cycle, so the crossbar's valid drives one flop. `ppi_ready` stops the reader through its enable and remaining count only. These changes passed a design review whose findings are in `doc/design_review.rst` (section Release 2.0 changes). The testbench passes at 12.8 and 12.0 ns, and the design's own testbench catches 28 of 30 mutants and 19 of 20 in control logic, with 99.6% of lines and 98.6% of branches covered. The flow builds to 12.0 ns from synthesis on. The reset trees are planned like the clock tree (`hresetn` recovery +1.94 to +7.28 ns at placement on the same database, `runs/r16_flow_at_12ns.rst` and specification, section Reset distribution). The deskew and the scheduler have regions in the north band, which the floorplan check holds. Cells move off the edges of the detailed router's first-pass squares, at which the closing ECO's `DRT-1231` retry fired. The project's own checks run at both grades where the period enters, and the hand-off views hold one SDC per mode and grade. The lock of the testbench is copied in, and the open items stand in `tb/pending`.
- Open: no layout of the new RTL has been routed in detail, and neither grade is signed off. `tb/pending` holds each grade's setup miss from run r15. Run r17 (`runs/r17_release_2_0_placement.rst`) stopped in global routing twice: with line control in the north band its buses left 6,728 gcells of overflow in the channel between banks 1 and 2, and in the south band 111 gcells on met3 and met4 detoured a clock tap's net (lane 3's queue clocks 2.4 ns late), after which the incremental route stopped with `GRT-0232`. Run r18 (`runs/r18_congestion_at_global_route.rst`) traced the overflow to the crossbar's repeater taps, which were then dropped for the `buf_8` chain, with line control placed freely. With the kept status candidates that placement ended global routing at +0.196 ns on the core at 12.0 ns, the pop decision still the worst path, with no overflow. Line control has no planned place at this commit. The record run and the release run under both configurations are the next work.

## Targets and results of release 1.2

Every figure is from run r13 of commit b05d65c, for release 1.2's layout (`build/eco/pnr` of that commit) unless the row says otherwise. Release 1.1's figures in the same run equal those of r11.

| target | specification | measured | source in r13 |
|---|---|---|---|
| core clock | 12.8 ns at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | setup +0.034 ns (`g_slice[1].u_fifo/head_valid_q` to `g_slice[7].u_fifo/keep_q`, the pop decision), the same before and after the ECO | sign-off `slack`, both levels |
| PPI outputs | 5.8 ns output delay | worst `ppi_data` setup +3.15 ns (+3.39 ns before the ECO), hold +0.34 ns at ss | flow extraction, `8_eco_gates.log` and `8_eco_cost.log` |
| rx and AHB clocks | 20.83 ns and 25.0 ns | rx_clk +6.19 ns, hclk +0.67 ns, recovery +1.82 ns | flow extraction of `8_eco`, sign-off for recovery |
| hold | 50 ps uncertainty, ss and ff, both modes | +0.100 ns worst (ff), +0.205 ns (tt), +0.402 ns (ss) | sign-off `slack` |
| shift mode | every clock at 50 ns | setup +5.24 ns, hold +0.100 ns | sign-off `slack` |
| slew, capacitance | Liberty's and the SDC's 1.5 ns | no pin over in either mode at any corner; worst slew 0.496 ns at ss (`addr0[8]` of bank 6, an SRAM input held to 1.5 ns by the SDC), worst capacitance 23.8 fF against 27.5 fF | sign-off `electrical` |
| antenna | no violation | 0 nets over the ratio | sign-off `antenna` |
| frozen layout | ports, pins, pin order, outline, clock tree and placement of release 1.1; goals from the netlist difference | 0 changes; 64 cells added (at most 69), 0 removed, moved or resized, 144 nets routed again (at most 200) | sign-off `frozen`, `goals` |
| equivalence | the layout equals the patched RTL's synthesis | 112 outputs and 11,640 registers proved | sign-off `equiv` |
| unflagged PPI bytes | 0 in every cycle after the core reset | every run of the patched testbench, and the four-state simulation; both fail on release 1.1's RTL | sign-off `bench`, own checks `fourstate`, `eco-tests` |
| throughput | 8 lanes x 48 MHz, no loss in either lane map | 32-line frames at full rate bit exact in both maps, on the patched RTL and on both netlists | sign-off `bench`, `gatesim` |
| packet length, 4,096 pixels | at most 780 core cycles | 769 cycles | sign-off `bench_max_packet_cycles` |
| read issue to PPI word | 6 core cycles | 6 cycles | own check `latency` |
| core-domain skew | within 0.7 ns at every corner | 0.639 ns at ss, 0.445 ns at tt, 0.264 ns at ff (with derates below the spine) | own check `clock-report` |
| clock-pin slew | at most 150 ps at tt | 124.8 ps worst | sign-off `clocks` |
| insertion delay | | mean arrival at ss / tt / ff: core 5.05 / 3.01 / 1.96 ns, rx 4.41 / 2.71 / 1.68 ns, hclk 2.47 / 1.45 / 0.96 ns, with 564 balancing cells on core and 304 on rx | own check `clock-report` |
| registers at port paths | within 300 ps of the mean arrival | 0.116 ns | sign-off `clocks` |
| static IR drop | within 3% per rail at 6 mW per SRAM | 0.75% (13.5 mV) on VGND, 0.70% on VPWR, fed at the west and east ends of the 72 met5 straps | sign-off `ir` |
| power | | 147.0 mW on the workload, of which 82.7 mW in the SRAMs (estimate: typical-only SRAM view) | sign-off `power` |
| size | about 35,000 cells | 35,987 logic cells in the patched synthesis (35,921 in release 1.1's), `REORDER_DEPTH` 14 | sign-off `size` |
| approved cells | no banned cell at any checkpoint | 0 banned cells in both synthesized netlists, at every stage database from the floorplan to the ECO (479,560 instances of 169 kinds in `8_eco`) and in both hand-off netlists | own check `cell-proof`, both levels |
| outline | die area within the goal of 5,995,341 um2 | 5,995,340 um2, die 6022.32 x 995.52 um, 51.45% utilization (51.4% in release 1.1) | sign-off `goals`, `placement` |
| DRC and LVS | clean | 0 markers, LVS clean (SRAMs as black boxes) | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.6% lines, 98.6% branches on the patched RTL | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 19 of 20 (95%) on the patched RTL | sign-off `mutants` |
| timing models | no more optimistic than the block's derated timing | every setup, hold and clock-to-output figure at every port and corner within 0.3 ps of the block's, none optimistic by more than 0.5 ps | own check `compare-views`, both levels |

Figures that rest on the SRAM's typical-only timing view or on its stated 6 mW are estimates. Detailed results are in `runs/` (`runs/r13_release_1_2.rst` for this run), and `runs/signoff.csv` holds the figures that the release run matched.

Known weaknesses:

- The pop decision, a round trip from the lanes' FIFO heads through the deskew to lane 7, keeps the worst core path of release 1.2 at +0.034 ns. Its data path is 11.4 ns across most of the strip, and only the closing ECO's final round closes it (`runs/r10_launch_repeaters.rst`). At 12.0 ns it misses by 0.766 ns (run r14), and the first layout with the byte gates in the RTL misses it by 0.088 ns at 12.8 ns and 0.888 ns at 12.0 ns (run r15). The registered status of release 2.0's RTL took it to +0.092 ns at 12.0 ns after the clock tree (run r17), still the worst core path, with six gates after the pop in the lane that the kept candidates of commit 9f06989 reduce to three in synthesis. With them it is +0.196 ns at the end of global routing (run r18). In run r15 the same path read -0.639 ns at the end of global routing and -0.088 ns at sign-off after the closing ECO, both at 12.8 ns, so the estimate at that stage has been pessimistic, but no layout of the new RTL has reached sign-off.
- The closing ECO's incremental route meets `DRT-1231` (a pin without an access point) on a register's reset pin, once in each of r10, r11 and r13 at the same cell and in r15 at another. The step then runs again with the nets around that cell routed again and completes. It is tried at most four times, and a fourth miss stops the run. Both cells had their reset pin's met1 across an edge of the router's first-pass squares with every access point on one side. The flow now moves such cells off the edges after every legalization (46 moved and 2 without room in run r17), and the retry stays until a closing ECO runs without it.
- CI (`.ci/run` in a clean clone with an empty HOME) took 24 minutes 10 seconds on commit 8a88e4c and 26 minutes 30 seconds on f617781, against the target of about 20 minutes. On commits 639b85f, b36e53b and 9f06989 it took 29 minutes 56 seconds, 26 minutes 42 seconds and 27 minutes 7 seconds, each with a run of ten or twelve threads of the flow beside it, and on commit 6f07ec1, alone on the machine, 27 minutes 30 seconds, of which global placement took 20 minutes 7 seconds. Global placement is most of it. Timed line by line (run r16), its initial and Nesterov placement take 15 seconds and the first timing-driven `repair_design` more than ten minutes. Placement without the timing-driven repair takes 23 seconds, but the repeater plan chooses its nets by the slack that the repair leaves, so that change waits for a plan that chooses its nets without it.
- LVS compares no devices, so the SRAM layouts were not compared with a schematic.
- The testbench is built with Verilator, which has two-state values, so unknown unflagged bytes reach it as 0. Only the four-state simulation sees them, and it sends one frame of two lines with no reset in traffic and no PPI error.
- The timing models' earliest clock-to-output arcs are marked `min_delay_flag`, which only OpenSTA has read, and the model's scaled clock-to-output slope into a load larger than the block's own 20 fF was not compared with the block.
- The project's own checks run once for the layout where the period does not enter (approved cells, floorplan, views check, scan shift, which runs every clock at 20 MHz in both grades) and at both grades where it does: the clock report in both modes of each grade, the comparison of the timing models with the block under each grade's constraints, and the four-state and latency simulations at 12.8 and 12.0 ns. The timing models are written once, with the 83.3 MHz grade's constraints.

## The 83.3 MHz grade

Neither layout below is signed off at 12.0 ns. The timing figures are sign-off's at 12.0 ns on release 1.2's layout (`8_eco` of a build of b05d65c, run r14) and on this commit's layout (run r15), with sign-off's slow-corner extraction. The function figures are from sign-off under `dalea_brg_83mhz` at this commit.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 12.0 ns at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | setup -0.766 ns (the pop decision); 125 endpoints miss, -29.73 ns in all, in five classes: pop decision 6 (-0.766), slot broadcast 110 (-0.617), line settings 5 (-0.441), `ppi_ready` into the reader 2 (-0.258), lane status into the deskew 2 (-0.147). On this commit's layout -0.888 ns, 157 endpoints, -44.16 ns, the same classes and 22 on the write crossbar (-0.335) | r14 and r15, sign-off `slack` and `make grade-paths` |
| PPI outputs and `ppi_ready` | 5.8 ns, the block keeps 6.2 ns | outputs +2.43 ns, `ppi_ready` -0.258 ns | r14 |
| rx and AHB clocks | 20.83 ns and 25.0 ns, as at 78 MHz | rx_clk +6.19 ns, hclk +0.67 ns, recovery +1.82 ns, unchanged | r14 |
| crossings and reset ports | bounded by 12.0 ns in both modes | crossings +4.44 ns worst (into hclk), reset ports +11.17 ns; `sdc`, `constrained`, `exceptions` and `crossings` pass | r14, sign-off under `dalea_brg_83mhz` |
| hold | 50 ps, ss and ff | +0.100 ns (ff), unchanged; +0.098 ns on this commit's layout | r14 and r15, sign-off `slack` |
| testbench | every run at 12.0 ns | 11 of 11 runs pass, 12 `LP_GAP` gaps checked in `phy` | sign-off `bench` |
| packet length, 4,096 pixels | at most 780 core cycles | 769 cycles | sign-off `bench_max_packet_cycles` |
| `CLK_START` | at least 356.4 ns, 30 cycles | a write below 30 stores 30 | `regs` and `phy` runs at both periods |

Run r14 proposes a change at the cause of each class of core misses, and run r15 adds the write crossbar. Each is in the RTL or the flow at this commit (see the release 2.0 status above), but the write crossbar's repeater taps were dropped again for congestion (run r18), and none of the changes has reached a detailed-routed layout. At placement and after the clock tree in run r17, at 12.0 ns, the slot broadcast, the line settings, the lane status into the deskew, the write crossbar and the packer into the reader kept 3.7 ns or more, and the pop decision +0.58 ns (first placement) and +0.09 ns (second). In run r18 every core path ended global routing with +0.196 ns or more.

## Building

The tools are the installed `signoff` command, which is the project's sign-off, OpenROAD and OpenROAD-flow-scripts, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, Magic and Python 3. The PDK is sky130A from `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks under `dalea_brg` and its lock, design and bench checks under `dalea_brg_83mhz`, the project's RTL checks (with the fault bench and the eight fault cases), the flow through scan stitching, and then sign-off's early check under both configurations, the floorplan check with its two bad inputs, the scan shift checks and the check of sign-off's power feed points with its bad input on the stitched database |
| `make constraints` | each grade's constraints by mode in `build/constraints`, the grade's core period followed by the mode's shared file; the flow builds to those of `GRADE` (83mhz) |
| `make design-83mhz` | the 83.3 MHz grade's design description `build/design_83mhz.json`, generated from `design.json` with that grade's core period |
| `make synth` | ORFS synthesis on the approved cells, with the approved-cell proof |
| `make place` | floorplan, power grid, taps, scan flops, global placement in the plan's bands, scan stitching, repeaters on the nets that cross the strip and detailed placement |
| `make power-sources` | rewrites `signoff/dalea_brg.power.toml` from the feed points of the power grid stage (generated file) |
| `make cts route finish` | clock trees, timing repair, routing, fill and the final database, DEF and GDS |
| `make eco` | sign-off's extraction of the final layout, then the closing ECO on the routed database against it, with a final round on the ECO's own extraction: the handed-off database |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty and SPEF at three corners, netlist, SDC by mode, the pin order and the approved-cell list, then the views check and the comparison of the models with the block's derated timing |
| `make signoff` | every stage from a clean checkout, the views, `signoff run` under `dalea_brg` with the project's own checks, then `signoff run` under `dalea_brg_83mhz` on the same layout; the summary gives both verdicts. Each configuration takes `--record` while `tb/pending` holds rows under its own name and `--release` once it holds none (`SIGNOFF_FLAGS=--record` renews the record) |
| `make images` | the pictures in `doc/images` from the placed and a routed database (`ROUTED_DB`, needs ImageMagick's `convert`) |
| `make bench` | the testbench's eleven runs, the eight sensor-only fault cases and the skew FIFO unit bench in Verilator |
| `make bench-faults` | the fault bench (`tb/brg_fault_tb.sv`): ten cases with resets in traffic, register writes and PHY counts, each at 12.8 and 12.0 ns |

Results go to `build/`, which is not committed. The cell-list script is `flow/cell_list.py`, and the approved-cell proof is `flow/checks/approved_cells.py`.

## Hand-off views

At commit b05d65c, `make signoff` writes release 1.2's views to `build/eco/pnr/views` from the ECO's database (`8_eco`). At this commit `make views` writes the views of the one layout to `build/pnr/views`, which are not signed off: `dalea_brg.gds`, the LEF abstract `dalea_brg.lef`, Liberty models and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist `dalea_brg.v`, one SDC for each mode and grade (`dalea_brg_func_78mhz.sdc`, `dalea_brg_shift_78mhz.sdc`, `dalea_brg_func_83mhz.sdc`, `dalea_brg_shift_83mhz.sdc`), the pin order `dalea_brg_pins.tsv` and the approved-cell list with its script in `cells/`. The timing models carry the block's derated timing, so release 1.1's models as first handed off must be replaced by release 1.2's. Release 1.2's SDC views (`dalea_brg_func.sdc`, `dalea_brg_shift.sdc`) are at 78 MHz only. `doc/integration.rst` describes the views.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, speed grades, wire parasitics, the closing ECO, the releases, and the derivation of sizes, rates and margins.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/verification.rst`: the reference model, the test cases, the bench runs at both core periods, the checks of unflagged PPI bytes and the known weaknesses.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: the integration notes, with the views, pin order, clocks, resets, PHY timing, power and scan.
