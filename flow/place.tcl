source [file dirname [info script]]/common.tcl
open_stage

proc add_region {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getGroup] ne "NULL"} {
      utl::error FLW 403 "[$inst getName] is in regions [[$inst getGroup] getName] and $name"
    }
    $group addInst $inst
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  if {[llength $cells] == 0} {
    utl::error FLW 402 "region $name holds no instance"
  }
  lassign $box x0 y0 x1 y1
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "region %s: %d instances, %.1f%% of (%.2f, %.2f) to (%.2f, %.2f)" $name [llength $cells] \
    [expr {100 * $area / ($x1 - $x0) / ($y1 - $y0)}] {*}[lmap value $box {expr {double($value) / $dbu}}]]
}

# the group of every instance that shares a net with this one, if they all
# have one and the same group
proc sole_group {inst} {
  set group NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      set peer_group [$peer getGroup]
      if {$peer_group eq "NULL" || ($group ne "NULL" && $peer_group ne $group)} {
        return NULL
      }
      set group $peer_group
    }
  }
  return $group
}

switch $::env(STEP) {
  global {
    read_constraints
    release_test_ports
    buffer_ports -buffer_cell $::env(PORT_BUFFER)

    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set banks [lmap slice {0 1 2 3 4 5 6 7} {
      [sta::sta_to_db_inst [get_cells "g_slice?$slice?.u_bank/u_sram/u_macro"]] getBBox
    }]
    set margin [expr {round($::env(REGION_MARGIN) * $dbu)}]
    set north [expr {[[lindex $banks 0] yMax] + $margin}]
    set south [expr {[[lindex $banks 0] yMin] - $margin}]

    # lane slices above their banks
    # The crossbar mux of a bank is the crossbar's part of its write
    # register's fan-in, so each bank's mux sits with that bank's slice.
    for {set slice 0} {$slice < 8} {incr slice} {
      set bank [lindex $banks $slice]
      set east [$core xMax]
      if {$slice < 7} {
        set east [[lindex $banks [expr {$slice + 1}]] xMin]
      }
      set write [get_cells "g_slice?$slice?.u_bank/write_*"]
      set cells [get_cells "g_slice?$slice?.u_align/* g_slice?$slice?.u_fifo/* g_slice?$slice?.u_queue/*"]
      lappend cells {*}$write
      foreach cell [get_fanin -to [get_pins -of_objects $write -filter "direction == input"] -only_cells -flat] {
        if {[string match u_xbar/* [get_full_name $cell]]} {
          lappend cells $cell
        }
      }
      add_region slice$slice [list [$bank xMin] $north $east [$core yMax]] $cells
    }

    # Each read capture register is placed in the first row under the bank,
    # below the read data pin that drives it, and held there through global
    # placement. Regions of a few cells each made the placer start its
    # timing-driven repair on the initial placement, which then ran on.
    set captures {}
    for {set slice 0} {$slice < 8} {incr slice} {
      set bank [lindex $banks $slice]
      set macro [sta::sta_to_db_inst [get_cells "g_slice?$slice?.u_bank/u_sram/u_macro"]]
      set row_below NULL
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [$bank yMin] && [$box xMin] < [$bank xMax] && [$box xMax] > [$bank xMin]
            && ($row_below eq "NULL" || [$box yMin] > [[$row_below getBBox] yMin])} {
          set row_below $row
        }
      }
      set row_box [$row_below getBBox]
      set site [[$row_below getSite] getWidth]
      foreach cell [get_cells "g_slice?$slice?.u_bank/read_*"] {
        set inst [sta::sta_to_db_inst $cell]
        set source [driver [[$inst findITerm D] getNet]]
        if {$source eq "NULL" || [is_port $source] || [$source getInst] ne $macro} {
          continue
        }
        set pin [$source getBBox]
        set x [expr {([$pin xMin] + [$pin xMax] - [[$inst getMaster] getWidth]) / 2 - [$row_box xMin]}]
        $inst setOrient [$row_below getOrient]
        $inst setLocation [expr {[$row_box xMin] + round(double($x) / $site) * $site}] [$row_box yMin]
        $inst setPlacementStatus FIRM
        lappend captures $inst
      }
    }
    puts "read capture registers placed at their pins: [llength $captures]"

    # reader, gather and packer beside the PPI pins
    set ppi [$core xMax]
    foreach bterm [$block getBTerms] {
      if {[string match ppi_* [$bterm getName]]} {
        set ppi [expr {min($ppi, [[$bterm getBBox] xMin])}]
      }
    }
    add_region east [list $ppi [$core yMin] [$core xMax] $south] \
      [get_cells "u_read/* u_gather/* u_packer/*"]

    # registers, configuration crossing and reset synchronizers by the AHB pins
    add_region west [list [$core xMin] [$core yMin] [[lindex $banks 0] xMax] $south] \
      [get_cells "u_regs/* u_cfg/* u_rx_reset/* u_core_reset/*"]

    # The deskew and the write scheduler serve every lane, so they are
    # stacked in the north band over the middle channel, deskew lowest,
    # each box as wide as one bank pitch and as tall as its setting.
    set middle [expr {([[lindex $banks 3] xMax] + [[lindex $banks 4] xMin]) / 2}]
    set half [expr {([[lindex $banks 4] xMin] - [[lindex $banks 3] xMin]) / 2}]
    set bottom $north
    foreach {unit height} $::env(SHARED_UNIT_ROWS) {
      set top [expr {$bottom + round($height * $dbu)}]
      add_region [string map {u_ {}} $unit] [list [expr {$middle - $half}] $bottom [expr {$middle + $half}] $top] \
        [get_cells "$unit/*"]
      set bottom $top
    }

    # Line control takes the wide setting slots from the configuration
    # crossing at the west end and hands the packet commands to the packer
    # at the east end, while only a few line settings go north to the
    # queues. In the north band (run r17's first placement) those buses
    # crossed the macro row in the channel between banks 1 and 2, which
    # global routing left with 6,728 gcells of overflow.
    foreach unit $::env(SOUTH_UNITS) {
      add_region [string map {u_ {}} $unit] [list [expr {$middle - $half}] [$core yMin] [expr {$middle + $half}] $south] \
        [get_cells "$unit/*"]
    }

    # Port buffers and tie cells join the region of the only unit that they
    # connect to, or the placer would push them out of it, away from their
    # pins and loads.
    set joined 0
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![[$inst getMaster] isCore]} {
          continue
        }
        set group [sole_group $inst]
        if {$group ne "NULL"} {
          $group addInst $inst
          incr joined
          set changed 1
        }
      }
    }
    puts "region neighbours joined: $joined"

    # The placer counts every blockage against the free area of each region,
    # and the channel blockages alone exceed a slice's, so that it diverges
    # (GPL-0305). While the regions stand, the channels lose their rows
    # instead, which keeps logic out of them as well.
    set channels {}
    set channel_rows {}
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        continue
      }
      set box [$blockage getBBox]
      lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] >= [$box xMin] && [$row_box xMax] <= [$box xMax]
            && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
          lappend channel_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
            [$row getDirection] [$row getSiteCount] [$row getSpacing]]
          odb::dbRow_destroy $row
        }
      }
      odb::dbBlockage_destroy $blockage
    }
    puts "channel rows held back: [llength $channel_rows]"

    global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

    # The regions steer global placement only. Clock and repair buffers of
    # later stages join no group, and legalization would push them out.
    foreach group [$block getGroups] {
      if {[$group getRegion] ne "NULL"} {
        odb::dbGroup_destroy $group
      }
    }
    foreach region [$block getRegions] {
      odb::dbRegion_destroy $region
    }
    foreach row $channel_rows {
      odb::dbRow_create $block {*}$row
    }
    foreach channel $channels {
      create_blockage -soft -region [lmap value $channel {expr {double($value) / $dbu}}]
    }
    foreach inst $captures {
      $inst setPlacementStatus PLACED
    }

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
    source [file dirname [info script]]/repeaters.tcl
    plan_repeaters
    source [file dirname [info script]]/resets.tcl
    plan_resets
    estimate_parasitics -placement
    release_test_ports
    repair_design
    hold_test_ports

    # A tie cell beside some cells breaks npc.2, so it gets a site of room on
    # each side.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    optimize_mirroring
    clear_router_squares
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
