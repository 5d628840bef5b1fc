source [file dirname [info script]]/common.tcl

define_corners slow fast
foreach corner {slow fast} {
  foreach liberty $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(INPUT_DB)
exclude_cells
set_parasitic_rc {slow fast}
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# register clock arrivals of each clock at the slow corner
proc report_register_arrivals {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst]} {
      set pin [sta::find_pin [[$inst findITerm CLK] getName]]
      dict lappend arrivals [lindex [clock_of $inst] 0] [get_property $pin arrival_max_rise]
    }
  }
  dict for {clock values} $arrivals {
    puts [format "arrival %s: %d registers, mean %.3f ns, %.3f to %.3f ns" $clock [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
  }
}

# SRAM data and control inputs with their slew at the slow corner
proc sram_input_slews {} {
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [regexp {^(addr|din|wmask|csb|web)} [[$iterm getMTerm] getName]]} {
        lappend slews [list $iterm [get_property [sta::find_pin [$iterm getName]] slew_max]]
      }
    }
  }
  return $slews
}

proc report_sram_input_slew {} {
  set worst 0
  set worst_pin ""
  set over 0
  set slews [sram_input_slews]
  foreach item $slews {
    lassign $item iterm slew
    if {$slew > $::sram_input_slew} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [$iterm getName]
    }
  }
  puts [format "sram inputs: largest slew %.3f ns at %s, %d of %d over %.2f ns" $worst $worst_pin $over \
    [llength $slews] $::sram_input_slew]
}

# The macro's setup tables end at 0.04 ns of input slew and the timer
# extrapolates beyond, so each SRAM input over the limit gets a buffer at
# its pin, and repair takes care of the wire up to that buffer. The buffers
# are made in odb, because insert_buffer crashes in its legalization next to
# a macro (signal 8 in pointOffMacro).
proc buffer_sram_inputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::sram_input_buffer]
  set count 0
  set index 0
  foreach item [sram_input_slews] {
    lassign $item iterm slew
    if {$slew <= $::sram_input_slew} {
      continue
    }
    while {[$block findInst sram_input_buffer_$index] ne "NULL" || [$block findNet sram_input_$index] ne "NULL"} {
      incr index
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master sram_input_buffer_$index]
    set output [odb::dbNet_create $block sram_input_$index]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "sram inputs: $count buffers inserted"
}

switch $::env(STEP) {
  global {
    # The SRAM's LEF gives its inputs no gate area, so antenna repair would
    # leave the nets into it unprotected. Each input gets the area of a
    # small gate here, as in the LEF copy that sign-off reads.
    set area $::env(MACRO_ANTENNA_GATE_AREA)
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macros} {
        lappend macros [[$inst getMaster] getName]
      }
    }
    foreach name $macros {
      set master [[ord::get_db] findMaster $name]
      set count 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {![$mterm hasDefaultAntennaModel]} {
          [$mterm createDefaultAntennaModel] addGateAreaEntry $area
          incr count
        }
      }
      puts "antenna gate area $area um2 on $count inputs of $name"
    }

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    # A few overflows at the channel mouths are left to detailed routing.
    global_route -allow_congestion -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) \
      -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

    estimate_parasitics -global_routing
    report_slack_by_clock
    report_worst_slack -min
    report_checks -path_delay min -format full_clock_expanded -digits 3
    report_register_arrivals

    # Repair against routed parasitics, then one incremental route for what
    # it changed. Detailed routing lengthens nets past the global router's
    # estimate (r06: 411 pins over the slew limit after detailed routing,
    # none here), so slew and capacitance are repaired with a margin. The
    # scan enable and test mode are released from case analysis for the
    # repair, as at placement: held, their trees were left alone, and in r07
    # 37 scan-enable pins in slice 6 reached 1.58 ns after detailed routing.
    # Repair inside the incremental window stopped the router (GRT-0229).
    release_test_ports
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    hold_test_ports
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

    # SRAM inputs are held to 0.5 ns, the view's default limit, well inside
    # the SDC's 1.5 ns for the rest of the design.
    set sram_input_slew 0.5
    set sram_input_buffer sky130_fd_sc_hd__buf_4
    report_sram_input_slew
    global_route -start_incremental
    buffer_sram_inputs
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(INCREMENTAL_ROUTE_ITERATIONS) \
      -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt

    # Without -allow_congestion the reroute of the nets that diodes and
    # jumpers change stops the stage at its first overflow (GRT-0232 in run
    # r21). What overflow it leaves goes to detailed routing.
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion

    # Diodes and jumpers load nets after the first repair (r02: 209 nets
    # over the slew limit before it, about 3,000 pins after the antenna
    # repair), so the design is repaired once more on the rerouted nets.
    estimate_parasitics -global_routing
    report_sram_input_slew
    release_test_ports
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    hold_test_ports
    # Timing again after this repair: with the margins it inserted 80
    # buffers on the r06 placement and took the core clock from 0.000 to
    # -0.836 ns at the end of the stage.
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    global_route -start_incremental
    buffer_sram_inputs
    detailed_placement
    clear_router_squares
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(INCREMENTAL_ROUTE_ITERATIONS) \
      -congestion_report_file $::env(REPORT_DIR)/congestion_antennas.rpt
    check_placement -verbose
    check_antennas -report_file $::env(REPORT_DIR)/5_1_groute_antennas.rpt

    estimate_parasitics -global_routing
    report_slack_by_clock
    report_worst_slack -min
    report_register_arrivals
    report_sram_input_slew
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    write_db $::env(OUTPUT_DB)
  }

  detailed {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set route_arguments [list -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1]
    detailed_route {*}$route_arguments

    # Diodes for the antennas that routing leaves, and the routes again
    for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
      if {![check_antennas]} {
        break
      }
      repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
      detailed_route {*}$route_arguments
    }
    check_antennas -report_file $::env(REPORT_DIR)/5_2_route_antennas.rpt
    check_placement -verbose

    set unrouted 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
          && [$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
    puts "routing: $unrouted unrouted nets"
    if {$unrouted > 0} {
      utl::error FLW 601 "$unrouted nets are not routed"
    }
    report_design_area
    write_db $::env(OUTPUT_DB)
  }
}
