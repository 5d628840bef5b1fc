source [file dirname [info script]]/common.tcl
open_stage

switch $::env(STEP) {
  global {
    read_constraints
    release_test_ports
    buffer_ports -buffer_cell $::env(PORT_BUFFER)
    global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
    hold_test_ports
    global_connect
    check_supply_pins
    estimate_parasitics -placement
    check_constraints
    report_slack_by_clock
    write_db $::env(OUTPUT_DB)
  }

  detailed {
    read_constraints
    estimate_parasitics -placement
    release_test_ports
    repair_design
    hold_test_ports

    # A tie cell beside some cells breaks npc.2, so it gets a site of room on
    # each side.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    global_connect
    check_supplies

    estimate_parasitics -placement
    check_constraints
    report_design_area
    report_slack_by_clock
    write_db $::env(OUTPUT_DB)
  }

  congestion {
    foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    utl::redirectStringBegin
    global_route -allow_congestion -verbose
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    set report [open $::env(CONGESTION_REPORT) w]
    set table 0
    foreach line [split $messages "\n"] {
      if {[string match {*Final congestion report*} $line]} {
        set table 1
      }
      if {$table} {
        puts $report $line
        if {[regexp {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> \
            resource demand usage horizontal vertical overflow]} {
          set table 0
        }
      }
    }
    if {![info exists overflow]} {
      utl::error FLW 401 "global route printed no congestion table"
    }
    puts $report "overflow $overflow (horizontal $horizontal, vertical $vertical), usage $usage%"
    close $report
  }

  picture {
    proc save_picture {} {
      gui::set_display_controls "*" visible false
      gui::set_display_controls "Layers/*" visible true
      gui::set_display_controls "Instances/*" visible true
      gui::set_display_controls "Nets/*" visible true
      gui::set_display_controls "Nets/Power" visible false
      gui::set_display_controls "Nets/Ground" visible false
      gui::set_display_controls "Misc/Instances/Blockages" visible true
      gui::set_display_controls "Shape Types/*" visible true
      gui::fit
      set width [expr {double([[[ord::get_db_block] getDieArea] dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
      save_image -resolution [expr {$width / 2400}] $::env(PICTURE)
    }
    gui::show save_picture false
  }
}
