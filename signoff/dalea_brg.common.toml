# benches beside the design's own, for coverage and mutants
[[extra_bench]]
top = "brg_skew_fifo_tb"
files = ["tb/brg_skew_fifo_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=full +seed=1"]

[[extra_bench]]
top = "dalea_brg_tb"
files = ["tb/dalea_brg_tb.sv", "tb/brg_checks.sv"]
plusargs = ["+test=workload_interleaved", "+test=r1_edge", "+test=r6", "+test=r7"]

# memories
# the run-time copy of the LEF gives each input pin an antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$pnr/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_sram/u_macro/addr0*", "*u_sram/u_macro/addr1*", "*u_sram/u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets; they are held to the SDC's clock-domain transition limit"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# structure
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the AHB-Lite slave has no wait states and never answers ERROR"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "registers are whole words at word offsets, and a NONSEQ and a SEQ transfer are taken alike"

# crossings: held data first, so that the synchronizer entry takes only two-flop chains
[[crossing]]
scheme = "qualified"
from = ["g_slice[*].u_fifo.g_row[*].row_q"]
to = ["g_slice[*].u_fifo.head_q", "g_slice[*].u_fifo.next_q", "g_slice[*].u_fifo.status"]
reason = "skew FIFO rows are written on rx_clk and read into the head, next and status registers, and through the tag comparison into the head flags, only when the synchronized Gray write pointer shows them full"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.send_q", "u_cfg.epoch_q"]
to = ["u_cfg.rx_settings", "u_cfg.slot_settings"]
reason = "the setting set and its number are loaded only at a capture, have no reset, and are held in hclk while the synchronized request is high, across hresetn as well; they are taken only after the request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.rx_applied_q"]
to = ["u_cfg.rx_match_q", "u_cfg.rx_ready"]
reason = "held in rx until the synchronized acknowledge reaches hclk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_rx_events.u_handshake.hold_q", "u_cfg.u_core_events.u_handshake.hold_q", "u_cfg.u_peak.hold_q"]
to = ["u_cfg.u_rx_events.u_handshake.dst_data", "u_cfg.u_core_events.u_handshake.dst_data", "u_cfg.u_peak.dst_data"]
reason = "event counts and the queue peak are held at the source during a four-phase handshake and taken after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["g_slice[*].u_align.locked", "g_slice[*].u_fifo.read_binary_q", "g_slice[*].u_fifo.read_gray_q", "g_slice[*].u_fifo.write_binary_q", "g_slice[*].u_fifo.write_gray_q", "u_cfg.core_acknowledge_q", "u_cfg.core_request_q", "u_cfg.rx_abort_q", "u_cfg.rx_acknowledge_q", "u_cfg.rx_request_q", "u_cfg.u_core_events.u_handshake.acknowledge_q", "u_cfg.u_core_events.u_handshake.request_q", "u_cfg.u_peak.acknowledge_q", "u_cfg.u_peak.request_q", "u_cfg.u_rx_events.u_handshake.acknowledge_q", "u_cfg.u_rx_events.u_handshake.request_q", "u_cfg.epoch_q", "u_cfg.rx_settings"]
reason = "Gray pointers, lock status, handshake requests and acknowledges; the epoch is stable for the whole handshake and crosses beside the request, and the rx set number changes only while a request is high and is read back at a capture, after the acknowledge has returned"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through their reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_cfg.hresetn_q", "u_core_reset.stage2_q", "u_rx_reset.stage2_q"]
modes = ["func"]
reason = "each domain's internal reset reaches the other domains only through reset synchronizers and two-flop synchronizers (link clears and the configuration resend); in the rx and core domains hresetn resets only the source sides of the event and queue peak handshakes, whose flops feed only their own handshake, and no setting register or settings acknowledge"
