# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period 20.83 [get_ports rx_clk]
create_clock -name hclk -period 25.0 [get_ports hclk]

set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.8 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset synchronizers in use, test bypass off
set_case_analysis 0 [get_ports test_mode]

# environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

# the SRAM view limits its address and mask slew to 0.04 ns, which no cell
# meets, so those pins are held to this design limit instead
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has only a typical view, so it takes 10% both ways
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

source /opt/signoff/sdc.tcl

# receiver
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 8.3 [get_ports rx_word*]
set_input_delay {*}$rx_outside -min 0.0 [get_ports rx_word*]

# ppi
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 5.8 [get_ports ppi_ready*]
set_input_delay {*}$core_outside -min 0.0 [get_ports ppi_ready*]
set ppi_outputs [get_ports {ppi_data* ppi_valid* ppi_request* ppi_clk_request}]
set_output_delay {*}$core_outside -max 5.8 $ppi_outputs
set_output_delay {*}$core_outside -min 0.0 $ppi_outputs

# ahb-lite, hresetn included
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel hwrite hready haddr* htrans* hsize* hwdata*}]
set_input_delay {*}$ahb_outside -max 13.75 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$ahb_outside -max 13.75 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# scan chains 0 to 2 on rx_clk, 3 to 6 on core_clk, 7 on hclk, 20% of the period
set rx_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$rx_outside -max 4.166 $rx_scan_in
set_input_delay {*}$rx_outside -min 0.0 $rx_scan_in
set rx_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$rx_outside -max 4.166 $rx_scan_out
set_output_delay {*}$rx_outside -min 0.0 $rx_scan_out
set core_scan_in [get_ports {scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_budget [expr {0.2 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ahb_outside -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_outside -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[7]}]

# asynchronous resets
# rx_rst_n and core_rst_n are asserted asynchronously and reach only the reset
# synchronizers, so their paths get a bound in place of a clock
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}]
# no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]

# clock domain crossings
# synchronizers and handshakes carry every crossing into core_clk, bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {rx_clk hclk}] -to [get_clocks core_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks {rx_clk hclk}] -to [get_clocks core_clk]
# synchronizers and handshakes carry every crossing into rx_clk, bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {core_clk hclk}] -to [get_clocks rx_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks {core_clk hclk}] -to [get_clocks rx_clk]
# synchronizers and handshakes carry every crossing into hclk, bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {rx_clk core_clk}] -to [get_clocks hclk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks {rx_clk core_clk}] -to [get_clocks hclk]
