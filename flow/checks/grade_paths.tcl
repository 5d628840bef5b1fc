# sign-off's views at the slow corner
set library_dir $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $library_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $library_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(INPUT_DB)

# The tree builder escapes the slashes in the names of the clock nets under
# the queue entries and FIFO rows, and sign-off extracts its own copy with
# plain slashes. The names are made plain in this session too, or about
# 1,000 clock nets would go without parasitics.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# The slashes in the flat names are plain characters to the SPEF, which
# divides its names with its own divider.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
sta::set_path_divider $divider
utl::redirectStringBegin
read_spef $::env(SPEF)
set messages [utl::redirectStringEnd]
sta::set_path_divider /
if {[regexp {WARNING|ERROR} $messages]} {
  puts -nonewline $messages
  utl::error FLW 511 "parasitics: not every net of $::env(SPEF) was found"
}

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set path_format {-format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4}

# worst paths of each group
report_checks -path_delay max -group_path_count 5 {*}$path_format > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 {*}$path_format > $report_dir/hold.rpt

# one path to every failing endpoint
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 {*}$path_format \
  > $report_dir/failing.rpt

# ports and crossings
set ports_report $report_dir/ports.rpt
set ahb_inputs [get_ports {hresetn hsel hwrite hready haddr* htrans* hsize* hwdata*}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set ppi_outputs [get_ports {ppi_data* ppi_valid* ppi_request* ppi_clk_request}]
report_checks -path_delay max -to $ppi_outputs {*}$path_format > $ports_report
report_checks -path_delay max -from [get_ports ppi_ready*] {*}$path_format >> $ports_report
report_checks -path_delay max -from [get_ports rx_word*] {*}$path_format >> $ports_report
report_checks -path_delay max -from $ahb_inputs {*}$path_format >> $ports_report
report_checks -path_delay max -to $ahb_outputs {*}$path_format >> $ports_report
report_checks -path_delay max -from [get_ports {rx_rst_n core_rst_n}] {*}$path_format >> $ports_report
set crossings_report $report_dir/crossings.rpt
report_checks -path_delay max -from [get_clocks {rx_clk hclk}] -to [get_clocks core_clk] {*}$path_format > $crossings_report
report_checks -path_delay max -from [get_clocks {core_clk hclk}] -to [get_clocks rx_clk] {*}$path_format >> $crossings_report
report_checks -path_delay max -from [get_clocks {rx_clk core_clk}] -to [get_clocks hclk] {*}$path_format >> $crossings_report

# slack of every group
set summary_file $report_dir/summary.txt
report_tns -digits 4 > $summary_file
set summary [open $summary_file a]
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    puts $summary [format "worst %s %s %s %s %.4f %s" $side [$path_end check_role] \
      [expr {$launch eq "" ? "none" : [get_name $launch]}] [expr {$capture eq "" ? "none" : [get_name $capture]}] \
      [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
}

# core clock insertion at the registers, midway between early and late
set insertion {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    continue
  }
  lappend insertion [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
puts $summary [format "core_clk insertion %.4f over %d registers" \
  [expr {[tcl::mathop::+ {*}$insertion] / [llength $insertion]}] [llength $insertion]]
puts $summary "core_clk balancing cells [llength [get_cells -hierarchical *core_clk_balance_*]]"
close $summary
