Dalea-BRG integration notes
===========================

Dalea-BRG is handed to the chip as a hard block of 6,022.32 x 995.52 um on sky130hd. It contains eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros in one row across the strip and, in the netlist of release 1.2 (run r13, ``build/eco/pnr/views/dalea_brg.v``), 48,235 logic, flop and buffer cells from the yield-approved list, besides 262 ties and 13,097 antenna diodes, for 61,602 instances in all with the SRAMs. The macro row stands 77.33 um south of the middle of the strip (y = 212.16 to 628.70 um, ``build/pnr/logs/2_1_floorplan.log`` of run r13), so the band north of it, which carries the crossbar's broadcast, is 358.7 um tall and the band south of it 204.0 um. Signals are routed on met1 to met4. The power grid uses met1 followpins, met4 vertical straps and met5 horizontal straps over the whole block, and the chip connects to it on met5. The receiver sits north of the block and the D-PHY transmitter south of it.

Every view below is written from one routed database, and ``make check-views`` holds the views to the design. The views described here are those of release 1.2, written from the functional ECO's database (``8_eco``) of the release run r13, and every figure below comes from that run unless another run is named. Release 1.2 is release 1.1's layout with 64 AND gates that set every byte of ``ppi_data`` that ``ppi_valid`` does not flag to 0 (interface document, section PPI). Its pins, outline, clock tree and placement are release 1.1's, and its views replace release 1.1's. Release 1.2 is signed off. Sign-off of the ECO's configuration ended with ``SIGNOFF PASS dalea_brg-eco: 31 passed; not applicable: rebuilt, levels, faults`` (``build/eco/pnr/signoff/signoff.log``), and no check is open. The worst setup slack is +0.034 ns at ss, in the functional mode on ``core_clk``, on the deskew's pop path from ``g_slice[1].u_fifo/head_valid_q`` to ``g_slice[7].u_fifo/keep_q`` (``build/eco/pnr/signoff/run/report.json``), as in release 1.1. Every one of the project's own checks in the same run passed (``build/eco/pnr/signoff/summary.txt``).

Views
-----

At commit b05d65c, ``make signoff`` writes release 1.2's views to ``build/eco/pnr/views``. Later commits prepare release 2.0, one layout for both speed grades, and ``make signoff`` and ``make views`` write its views to ``build/pnr/views``. Those views are not signed off yet, and release 1.2's stay the ones to use.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``dalea_brg.gds``
     - layout with the kit's standard-cell and SRAM layouts merged in, as in the flow's own GDS (eight instances of ``sky130_sram_2kbyte_1rw1r_32x512_8``)
   * - ``dalea_brg.lef``
     - abstract: outline, 288 signal pins with layer and shape, ``VPWR`` and ``VGND`` as pins on every met5 strap, obstructions over the whole outline on li1, met1 to met4 and the wells, and none on met5
   * - ``dalea_brg_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - timing model of each corner with area, pins, setup and hold at the inputs, the latest and the earliest clock-to-output at the outputs and the clock insertion delay, each written in a session of its own
   * - ``dalea_brg.v``
     - netlist without taps, fill and decap cells
   * - ``dalea_brg_ss_100C_1v60.spef`` and the others
     - parasitics of each corner, extracted with the kit's OpenRCX rules: maximum at ss, nominal at tt, minimum at ff
   * - ``dalea_brg_func_78mhz.sdc``, ``dalea_brg_shift_78mhz.sdc``, ``dalea_brg_func_83mhz.sdc``, ``dalea_brg_shift_83mhz.sdc``
     - constraints of each mode and grade, each the grade's core period followed by the mode's shared constraints (release 1.2 has ``dalea_brg_func.sdc`` and ``dalea_brg_shift.sdc``, at 78 MHz only)
   * - ``dalea_brg_pins.tsv``
     - pin order, generated from the final DEF by ``flow/pin_order.py``
   * - ``cells/``
     - the approved-cell list (``approved.tsv``, ``banned.tsv`` with the reason for each cell, ``dont_use.txt``) and ``cell_list.py``, which derives them from the kit's Liberty

The timing models are written from the functional constraints of the 83.3 MHz grade without ``set_driving_cell``, because the model writer would otherwise count the clock port's driver into every arc. The model's arcs do not depend on the core period, and ``make compare-views`` compares them with the block's own timing under the constraints of each grade. The models carry the block's own on-chip variation (see Model accuracy), so the chip need not derate their arcs. A derate that the chip puts on them as well only adds pessimism.

Pin order
---------

``dalea_brg_pins.tsv`` gives each pin with its direction, interface, side, layer and position. The positions below are those of run r13 (``build/eco/pnr/views/dalea_brg_pins.tsv``), the same as in r11, r09 and r06. North and south pins are listed west to east, east and west pins north to south, and a supply strap appears once at each edge it reaches. Positions are the centre of the pin on the block edge. Signal pins are 1 um deep.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 60

   * - interface
     - side
     - layer
     - pins
     - placement
   * - receiver
     - north
     - met2
     - 97
     - ``rx_word`` in lane order from x = 97.75 um (``rx_word[0]``) to 5,924.57 um (``rx_word[95]``), lane k above bank k, ``rx_clk`` in the middle at x = 3,011.39 um
   * - PPI
     - south
     - met2
     - 82
     - ``ppi_data``, ``ppi_valid``, ``ppi_request``, ``ppi_clk_request`` and ``ppi_ready`` in the east third, x = 4,027.07 to 6,010.13 um, ``core_clk`` at x = 5,006.41 um
   * - AHB-Lite
     - west
     - met3
     - 89
     - y = 192.10 to 982.94 um, ``hclk`` at the north end (y = 982.94 um)
   * - resets
     - west
     - met3
     - 2
     - ``rx_rst_n`` at y = 183.26 um, ``core_rst_n`` at y = 174.42 um
   * - scan
     - west
     - met3
     - 18
     - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``, y = 12.58 to 165.58 um
   * - supply
     - west and east
     - met5
     - 36 straps a net
     - ``VPWR`` and ``VGND`` straps across the whole length, both ends on the edge

The east edge carries only the supply straps. Signal pins on met2 are 0.14 um wide and on met3 0.30 um.

Clocks
------

The three clocks are asynchronous to each other. Every crossing between them is inside the block, behind synchronizers and handshakes, and is timed by the block's own constraints. The chip must therefore declare the three clocks asynchronous (for example ``set_clock_groups -asynchronous``) and must not time any path from a port of one clock to a port of another.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - source
     - registers
     - insertion ss (ns)
     - insertion tt (ns)
     - insertion ff (ns)
   * - core
     - ``core_clk``
     - 12.8 ns (78 MHz)
     - D-PHY byte clock (TxByteClkHS)
     - 7,321
     - 5.049
     - 3.012
     - 1.961
   * - receive
     - ``rx_clk``
     - 20.83 ns (48 MHz)
     - Sub-LVDS receiver word clock
     - 3,898
     - 4.407
     - 2.706
     - 1.684
   * - register
     - ``hclk``
     - 25.0 ns (40 MHz)
     - housekeeping AHB fabric
     - 421
     - 2.471
     - 1.450
     - 0.956

Insertion delay is the mean clock arrival at the registers in the functional mode, from the project's clock report of run r13 (``build/eco/pnr/reports/8_eco.clock.rpt``, on ``8_eco`` with the flow's own extraction). The core-domain skew with derates is 0.639 ns at ss against the limit of 0.7 ns, 0.445 ns at tt and 0.264 ns at ff. The core tree has 564 balancing cells and the rx tree 304. Each model carries the insertion delay of its corner in its clock arcs, so the chip's tree must allow for it. The port budgets of the interface document count from this mean arrival.

Model accuracy
~~~~~~~~~~~~~~

OpenSTA's ``write_timing_model`` times the block without the constraints' derates, which it sets aside together with the port delays and loads, and it writes only the latest clock-to-output of each output. The view session therefore times the block's ports itself after writing the model, with the constraints' derates (5% on cells and nets, 10% on the SRAM) and without them, and moves every arc to the derated timing. Each setup and hold arc takes the block's derated figure. Each clock-to-output table is scaled by the ratio of the latest arrival with derates to that without, so that the output driver's delay into the chip's load is derated too. Every output also gets a second pair of clock-to-output arcs, one for each transition, which carry the earliest derated arrival and are marked ``min_delay_flag``. OpenSTA times max paths through the later arc and min paths through the earlier one. The clock tree arcs give the insertion delay without derates.

``make compare-views`` holds every model to the routed block with the constraints' derates. Both are timed in OpenSTA, the model in a wrapper and the block on the netlist and the SPEF of the corner, with every port at its clock's edge, zero port delays and no uncertainty, per port, clock and transition. A model must be at least as pessimistic as the block in every figure. Its setup, hold and latest clock-to-output must not be smaller than the block's, and its earliest clock-to-output must not be larger. A model figure may be optimistic by at most 0.5 ps, because the model gives its pin capacitances to 0.1 fF and the figures are compared to 0.1 ps. The check prints a FAIL line for each corner and figure that breaks this, and ``make views`` fails with it. ``make test-compare-views`` shows that it rejects a model with one setup arc lowered by 0.1 ns and one without the early arcs of an output.

The margin below is how much more pessimistic the model is than the block, in ps, as the least and the largest over all ports, clocks and transitions. It is model minus block for setup, hold and the latest clock-to-output, and block minus model for the earliest clock-to-output. The figures come from the comparison of release 1.2's views in run r13 (``build/eco/pnr/reports/views_compare.rpt``).

.. list-table::
   :header-rows: 1

   * - corner
     - setup (312)
     - hold (310)
     - clock-to-output max (236)
     - clock-to-output min (236)
   * - ss_100C_1v60
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.3 to +0.3
     - -0.3 to +0.3
   * - tt_025C_1v80
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.2 to +0.2
     - -0.2 to +0.2
   * - ff_n40C_1v95
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.2 to +0.2
     - -0.1 to +0.2

The numbers of figures compared are given in parentheses. The models handed off with release 1.1 were written without derates and with the latest clock-to-output alone. Held to the block in the same way, every one of their figures is optimistic, at ss by up to 0.491 ns of setup (``haddr[10]``), 0.336 ns of hold (``ppi_ready[3]``), 0.333 ns of latest clock-to-output (``ppi_data[59]``) and 0.450 ns of earliest clock-to-output (``ppi_data[62]``). They must be replaced by models from the current flow. The resets ``rx_rst_n`` and ``core_rst_n`` have no hold arc in the model, because their constraints carry no hold check.

Constraints the chip must keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - constraint
   * - ``rx_word``
     - input delay at most 8.3 ns from the mean ``rx_clk`` arrival, driven as by ``sky130_fd_sc_hd__buf_4``
   * - ``ppi_ready``, PPI outputs
     - 5.8 ns each way on ``core_clk``
   * - AHB-Lite, ``hresetn`` included
     - 13.75 ns each way on ``hclk``. No AHB output depends combinationally on an AHB input.
   * - ``rx_rst_n``, ``core_rst_n``
     - asserted asynchronously and released through the block's reset synchronizers, so the chip needs only the minimum length. Inside the block their paths to the synchronizers are bounded to 12.8 ns.
   * - scan ports
     - 20% of the period of the chain's clock in the shift mode

The worst hold slack of the block is +0.100 ns at ff (sign-off of run r13, ``build/eco/pnr/signoff/run/report.json``). The view-writing sessions, which have no driving cell, show a worst hold slack of -0.17 ns at ss, -0.05 ns at tt and -0.02 ns at ff (``worst slack min`` in ``build/eco/pnr/logs/views_ss_100C_1v60.log``, ``views_tt_025C_1v80.log`` and ``views_ff_n40C_1v95.log`` of run r13), because the delay of the ``buf_4`` driver is then missing. In r06, timed again in OpenSTA on the view netlist and SPEF with the same constraints, these worst paths were the removal checks from ``hresetn`` to the reset pins of the register file (``u_regs``), and the closest ``rx_word`` path had +0.72 ns at ss. The paths of runs r11 and r13 were not timed again in this way. The chip must therefore not deliver ``hresetn``, or any other input, sooner after its clock edge than a ``buf_4`` with zero input delay would.

Resets
------

Each domain has its own active-low reset. Every reset must be held low for at least 200 ns, with all three clocks running, which is 8 ``hclk``, 9.6 ``rx_clk`` and 15.6 ``core_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - reset
     - assertion
     - release
   * - ``rx_rst_n``
     - asynchronous
     - at any time, released inside the block two ``rx_clk`` cycles after the pin rises
   * - ``core_rst_n``
     - asynchronous
     - at any time, released inside the block two ``core_clk`` cycles after the pin rises
   * - ``hresetn``
     - asynchronous
     - on an ``hclk`` edge, as AHB-Lite requires, within the 13.75 ns input budget, because the register domain uses it directly

The resets may be asserted and released in any order, alone or together. The block brings its domains back into step by itself: after any release the setting set is carried to the other domains again and the packer starts at the next frame start. With ``test_mode`` = 1 the reset synchronizers are bypassed.

D-PHY transmitter
-----------------

``core_clk`` must be the transmitter's byte clock (TxByteClkHS): 78 MHz at 1.248 Gb/s per lane, or 83.3 MHz at 1.333 Gb/s per lane in the faster grade. The block raises ``ppi_request`` on all four data lanes together and then expects ``ppi_ready`` (TxReadyHS) high on all four lanes exactly ``PHY_START`` cycles later and in every cycle of the burst, since it presents one word a cycle without gaps. If ready is late, drops or never comes, the packet is ended and counted as a PPI error. From release 1.2 on, every byte of ``ppi_data`` that ``ppi_valid`` does not flag is 0 from the end of the core reset on, so a chip-level gate simulation sees no unknown on those wires between packets.

The counts are fields of the ``PHY_TIMING`` register (reset value 0D10_2014h), all in ``core_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - field
     - reset value
     - least value
     - meaning
   * - ``PHY_START``
     - 20
     - 7
     - ``ppi_request`` to the expected ``ppi_ready``
   * - ``CLK_START``
     - 32
     - 30
     - ``ppi_clk_request`` to the first ``ppi_request`` of a frame
   * - ``CLK_POST``
     - 16
     - 1
     - end of the frame end packet to ``ppi_clk_request`` falling
   * - ``LP_GAP``
     - 13
     -
     - least gap between two requests

When the next frame start packet is ready in time for its ``ppi_request`` to rise no later than the cycle in which ``ppi_clk_request`` would fall, the clock lane stays in HS. Otherwise ``ppi_clk_request`` falls and stays low for at least 14 cycles, the 160 ns of TCLK-TRAIL and THS-EXIT at either grade, before it rises again. The block does not raise a small ``CLK_POST``: the count must cover the data lanes' trail and TCLK-POST (60 ns + 52 UI), which software meets with 14 or more at either grade.

D-PHY minimums are times, so the least counts depend on the grade. The data lanes' start sequence (LPX, HS-prepare, HS-zero and sync) takes at least 209 ns, and the clock lane's start (LPX, HS-prepare and HS-zero, and 8 UI) 356.4 ns.

.. list-table::
   :header-rows: 1

   * - field
     - 78 MHz (12.8 ns)
     - 83.3 MHz (12.0 ns)
   * - ``PHY_START``
     - 17
     - 18
   * - ``CLK_START``
     - 28
     - 30

The register's floor for ``CLK_START`` is 30 at both grades, so at 78 MHz each frame start takes two cycles more than the D-PHY needs. The transmitter must either answer at the reset count of ``PHY_START`` (20) or software must program its own count. The clock lane stays in high-speed mode from the frame start packet to the frame end packet.

Power
-----

The block has one supply, ``VPWR`` at 1.8 V, and its ground ``VGND``. The grid is built from met1 followpins, met4 vertical straps 1.6 um wide at a pitch of 27.14 um, and met5 horizontal straps 3.2 um wide at a pitch of 27.2 um for each net, ``VPWR`` and ``VGND`` alternating 13.6 um apart. The met5 straps cross the met4 rings of every SRAM. The chip feeds the grid at the west and east ends of the met5 straps, at 36 straps a net and two ends each. The abstract exposes these straps as pins over their whole length, and met5 between them is free for the chip.

.. list-table::
   :header-rows: 1

   * - figure (sign-off of run r13, tt, functional workload)
     - ``VPWR``
     - ``VGND``
   * - worst static IR drop
     - 12.7 mV (0.70%)
     - 13.5 mV (0.75%)
   * - average IR drop
     - 7.35 mV
     - 7.68 mV
   * - largest current in one grid segment
     - 6.36 mA
     - 5.96 mA

Total power is 147.0 mW, of which the SRAMs take 82.7 mW: each SRAM is given 6 mW on top of its own Liberty power. The rail current is therefore about 82 mA, fed through 72 points a net, and sign-off's IR analysis feeds both rails at all 72 (``signoff/dalea_brg.power.toml``, generated from the power grid stage and checked before every sign-off run). The drop limit of 3% per rail is shared between the block and the chip, since their drops add, so the chip's own drop up to the feed points must stay within 3% less the block's drop, that is 2.30% on ``VPWR`` and 2.25% on ``VGND``. These figures come from sign-off of run r13 (``build/eco/pnr/signoff/run``, ``power``, ``ir`` and ``report.json``).

Scan
----

Eight chains are stitched by location, each within one clock domain and edge. No chain has a lockup latch, because latches are not on the approved list.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops (run r13, ``build/pnr/scan_chains.tsv``)
   * - 0, 1, 2
     - ``rx_clk``
     - 1,300, 1,299, 1,299
   * - 3, 4, 5, 6
     - ``core_clk``
     - 1,831, 1,830, 1,830, 1,830
   * - 7
     - ``hclk``
     - 421

``scan_in[i]`` and ``scan_out[i]`` belong to chain i. In the shift mode ``scan_en`` and ``test_mode`` are 1, every clock runs at 20 MHz (50 ns), the resets are held inactive and every scan port has 20% of the period (10 ns). ``test_mode`` bypasses the reset synchronizers, and ``scan_en`` is the test enable of every clock gate. Both must be 0 in the functional mode. The shift constraints are ``dalea_brg_shift.sdc``.

Approved cells
--------------

Every cell inside the block, clock and hold buffers included, is on the yield-approved list, and each stage of the flow is checked against it. The list leaves out every cell with four or more transistors in series (four-input NAND, NOR, AND and OR with their variants, and every AOI and OAI with a four-input group or five inputs), three-input XOR and XNOR, the 4:1 mux, and every latch except the clock gates. Taps, fill, decap, ties, clock gates, scan flops, clock buffers and delay cells remain. ``cells/cell_list.py`` derives the list from the kit's Liberty and LEF, and a chip-level ECO inside the block must use only ``cells/approved.tsv``.

Estimates
---------

The SRAM has only a typical view (TT, 1.8 V, 25 C). It is used at every corner with a derate of 10% both ways, so every SRAM path in the ss and ff models is an estimate. The SRAM's power is the stated 6 mW per instance added to that view's own, so the power and IR figures are estimates as well.

What was not checked
--------------------

- Sign-off's LVS of run r13 passed, but it checks that each pin and port extracted from the GDS is on the net that the database gives it. It compares no devices, so the SRAMs are black boxes to it and their layouts were not compared with a schematic. The flow's own ``make lvs`` does not run as installed.
- The abstract has not been placed or routed in a chip. In particular, pin access through the full obstructions on met2 and met3, which overlap the pins, has not been tried with a router.
- The chip has not been timed flat with the block. The comparison times each output at the block's own load only, so the scaled slope of the clock-to-output tables into a larger load was not compared with the block. The ``min_delay_flag`` arcs have been read by OpenSTA only.
- The SPEF of the views comes from OpenRCX with the kit's rules, not from sign-off's extraction. The slow-corner setup of the view session (+0.034 ns, ``build/eco/pnr/logs/views_ss_100C_1v60.log``) agrees with sign-off's +0.034 ns of run r13.
- Sign-off of run r13 leaves no check open at either level (``build/pnr/signoff/signoff.log``, ``build/eco/pnr/signoff/signoff.log``). No pin is over the 1.5 ns slew limit at ss in either mode, and the worst is 0.4962 ns at an SRAM address pin (``g_slice[6].u_bank/u_sram/u_macro/addr0[8]``), within the 0.5 ns to which the flow holds the SRAM inputs (specification, section Wire parasitics). No net is over the antenna ratio, and the flow's own ``build/eco/pnr/logs/8_eco_finish.log`` finds no antenna violation either. The SRAM's Liberty view limits its address and mask inputs to 0.04 ns, which no cell can meet, so sign-off holds these 176 pins to the slew limit of the constraints instead, and their timing at the actual slews is extrapolated.
