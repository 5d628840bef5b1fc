source [file dirname [info script]]/../common.tcl

foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(INPUT_DB)
if {$::env(RC) eq "platform"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  set_parasitic_rc
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set output $::env(OUTPUT_DIR)

# placement estimate
estimate_parasitics -placement -spef_file $output/placement.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/placement_checks.rpt

# global-route estimate
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)
estimate_parasitics -global_routing -spef_file $output/groute.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/groute_checks.rpt
