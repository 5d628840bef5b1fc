kind = "block"
kit = "sky130hd"
cells = 70000                  # ceiling, twice the estimate of about 35,000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3                # per rail, at 6 mW per SRAM

[timing]
max_delay_ns = 12.0            # crossings, within the shortest period

# functional clocks, core at 83.3 MHz (1.333 Gb/s per transmitter lane)
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 20.83
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.8]

# scan shift at 20 MHz
[[timing.clock]]
name = ["core_clk", "rx_clk", "hclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.8]

# receiver
[[timing.port]]
name = ["rx_word*"]
modes = ["func"]
input_ns = [0.0, 8.3]

# ppi and TxReadyHS
[[timing.port]]
name = ["ppi_*"]
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

# ahb-lite
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 13.75]
output_ns = [0.0, 13.75]

# scan
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }

# 4,096-pixel long packet, first to last PPI word
[[goal]]
figure = "bench_max_packet_cycles"
max = 780

# eight sky130_sram_2kbyte_1rw1r_32x512_8
[[goal]]
figure = "macro_area_um2"
min = 2276000

# outline fixed at RTL freeze: die 6022.32 x 995.52 um
[[goal]]
figure = "die_area_um2"
max = 5995341
