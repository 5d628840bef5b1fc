# Session, constraints and the closing ECO's routing procedures (diodes,
# neighbour nets, access-point retry). flow/eco.tcl has no step of these
# names, so sourcing it runs none of its own steps.
source [file dirname [info script]]/../flow/eco.tcl

set and_master [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]
if {$and_master eq "NULL"} {
  utl::error FLW 901 "no cell $::env(ECO_GATE_CELL)"
}

proc port_buffer {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 902 "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(PORT_BUFFER)} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 903 "$port has no $::env(PORT_BUFFER) port buffer"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc report_figures {label} {
  puts "$label:"
  report_slack_by_clock
  report_worst_slack -min
  set gate_outputs [get_pins -quiet ppi_data_gate_*/X]
  if {[llength $gate_outputs] > 0} {
    report_checks -path_delay max -through $gate_outputs -format end -group_path_count 3
    report_checks -path_delay min -through $gate_outputs -format end -group_path_count 3
  }
  report_checks -path_delay max -to [get_ports {ppi_data[*] ppi_valid[*]}] -format end -group_path_count 3
  report_checks -path_delay min -to [get_ports {ppi_data[*] ppi_valid[*]}] -format end -group_path_count 3
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} \
    -path_group core_clk
}

switch $::env(STEP) {
  gates {
    read_spef -corner slow [file rootname $::env(INPUT_DB)].spef
    read_spef -corner fast [file rootname $::env(INPUT_DB)].fast.spef
    report_figures "before the change"

    # Each byte of ppi_data is gated by its ppi_valid bit between the PPI
    # register and the port buffer. The gate's inputs are the nets at the
    # inputs of the two port buffers, which carry the registers' values
    # through any placer buffers.
    global_route -start_incremental
    set block [ord::get_db_block]
    set gates {}
    set changed_nets {}
    for {set bit 0} {$bit < 64} {incr bit} {
      set data_buffer [port_buffer "ppi_data\[$bit\]"]
      set valid_buffer [port_buffer "ppi_valid\[[expr {$bit / 8}]\]"]
      set data_net [input_net $data_buffer]
      set valid_net [input_net $valid_buffer]

      set gate [odb::dbInst_create $block $and_master ppi_data_gate_$bit]
      set gated_net [odb::dbNet_create $block ppi_data_gated_$bit]
      [$data_buffer findITerm A] disconnect
      [$data_buffer findITerm A] connect $gated_net
      [$gate findITerm A] connect $data_net
      [$gate findITerm B] connect $valid_net
      [$gate findITerm X] connect $gated_net
      $gate setLocation {*}[$data_buffer getLocation]
      $gate setPlacementStatus PLACED
      lappend gates $gate
      lappend changed_nets $data_net $valid_net $gated_net
    }
    set changed_nets [lsort -unique $changed_nets]
    global_connect

    # Fill is taken out around the port buffers, and only the new gates move
    # in legalization, with a site of room on each side (an abutting gate
    # took a register pin's access point in run r07).
    set window [expr {$::env(ECO_FILL_WINDOW) * [$block getDbUnitsPerMicron]}]
    set cleared 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach gate $gates {
        lassign [$gate getLocation] gate_x gate_y
        if {abs($x - $gate_x) < $window && abs($y - $gate_y) < $window} {
          odb::dbInst_destroy $inst
          incr cleared
          break
        }
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $gates} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach gate $gates {
      dpl::set_padding_inst $gate 1 1
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set distance 0
    foreach gate $gates {
      set buffer [[[$gate findITerm X] getNet] getITerms]
      lassign [$gate getLocation] x y
      foreach iterm $buffer {
        lassign [[$iterm getInst] getLocation] other_x other_y
        set distance [expr {max($distance, abs($x - $other_x) + abs($y - $other_y))}]
      }
    }
    puts [format "eco gates: %d gates on %d nets, %d fill cells cleared, largest gate to port buffer distance %.1f um" \
      [llength $gates] [llength $changed_nets] $cleared [expr {double($distance) / [$block getDbUnitsPerMicron]}]]

    # wires of the changed nets and of the short nets beside the new gates
    set beside [neighbour_nets $gates]
    foreach net [lsort -unique [concat $changed_nets $beside]] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco gates: [llength $beside] nets of cells beside the gates routed again"
    access_nets
    global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/8_eco_congestion.rpt

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    route_changed [list -output_drc $::env(REPORT_DIR)/8_eco_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1]
    write_db $::env(OUTPUT_DB)
  }

  cost {
    # what the change costs, on the ECO's own extraction of its routed layout
    foreach {corner spef} $::env(ECO_PARASITICS) {
      read_spef -corner $corner $spef
    }
    report_figures "after the change"
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # The gates' outputs and the valid nets that gained their inputs are
    # checked here. A miss stops the run, because no repair is written for
    # it: sizing a gate would take another legalization and route.
    set misses 0
    set worst_setup 1e9
    set worst_hold 1e9
    foreach pin [concat [get_pins ppi_data_gate_*/X] [get_pins ppi_data_gate_*/B]] {
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
      if {$setup < 0 || $hold < 0} {
        incr misses
      }
    }
    puts [format "eco cost: worst slack through the gates %.3f ns setup, %.3f ns hold, %d pins missing" \
      $worst_setup $worst_hold $misses]
    if {$misses > 0} {
      utl::error FLW 904 "$misses gate pins miss setup or hold"
    }
    write_db $::env(OUTPUT_DB)
  }
}
