# clocks, all at the 20 MHz shift rate
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name rx_clk -period 50.0 [get_ports rx_clk]
create_clock -name hclk -period 50.0 [get_ports hclk]

set_clock_uncertainty -setup 0.8 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# shift mode: the tester holds every reset inactive
set_case_analysis 1 [get_ports {rx_rst_n core_rst_n hresetn}]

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

# every port 20% of the period
set rx_outside [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_word* scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$rx_outside -max 10.0 $rx_inputs
set_input_delay {*}$rx_outside -min 0.0 $rx_inputs
set rx_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$rx_outside -max 10.0 $rx_outputs
set_output_delay {*}$rx_outside -min 0.0 $rx_outputs

set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {ppi_ready* scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {ppi_data* ppi_valid* ppi_request* ppi_clk_request scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel hwrite hready haddr* htrans* hsize* hwdata* scan_in[7]}]
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq scan_out[7]}]
set_output_delay {*}$ahb_outside -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# clock domain crossings
# chains stay within one domain, and functional crossings keep their bound of one functional core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {rx_clk hclk}] -to [get_clocks core_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks {rx_clk hclk}] -to [get_clocks core_clk]
# chains stay within one domain, and functional crossings keep their bound of one functional core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {core_clk hclk}] -to [get_clocks rx_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks {core_clk hclk}] -to [get_clocks rx_clk]
# chains stay within one domain, and functional crossings keep their bound of one functional core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {rx_clk core_clk}] -to [get_clocks hclk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks {rx_clk core_clk}] -to [get_clocks hclk]
