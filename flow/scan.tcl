source [file dirname [info script]]/common.tcl
open_stage

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_buffer {name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

switch $::env(STEP) {
  replace {
    # Each flop becomes its scan twin of the same drive (dfrtp_1 to
    # sdfrtp_1, edfxtp_1 to sedfxtp_1) under the same name, with its scan
    # enable on scan_en. Scan data is connected when the chains are stitched.
    set replaced [dict create]
    foreach inst [$block getInsts] {
      if {![regexp {^(\w+__)(e?)(df\w+)$} [[$inst getMaster] getName] -> library enable flop]} {
        continue
      }
      set scan_name "${library}s${enable}${flop}"
      set scan_master [$db findMaster $scan_name]
      if {$scan_master eq "NULL"} {
        utl::error FLW 304 "[$inst getName]: no scan flop $scan_name"
      }
      set name [$inst getName]
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set scan_inst [odb::dbInst_create $block $scan_master $name]
      foreach {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
      }
      [$scan_inst findITerm SCE] connect $scan_enable
      dict incr replaced $scan_name
    }
    global_connect
    check_supply_pins
    dict for {name count} $replaced {
      puts [format "%6d %s" $count $name]
    }
    set remaining {}
    foreach inst [$block getInsts] {
      if {[is_flop $inst] && ![is_scan_flop $inst]} {
        lappend remaining [$inst getName]
      }
    }
    if {$remaining ne "" || [dict size $replaced] == 0} {
      utl::error FLW 305 "flops left without scan: [llength $remaining]"
    }
  }

  stitch {
    # domains and synchronizer first stages
    set domain_of [dict create]
    set flops_of [dict create]
    foreach inst [$block getInsts] {
      if {[is_flop $inst]} {
        set clock [clock_of $inst]
        dict set domain_of $inst $clock
        dict lappend flops_of $clock $inst
      }
    }
    foreach clock [dict keys $flops_of] {
      if {[lindex $clock 1] ne "rise" || [lindex $clock 0] ni [dict keys $::env(SCAN_CHAINS_PER_CLOCK)]} {
        utl::error FLW 306 "[llength [dict get $flops_of $clock]] flops on $clock have no chain"
      }
    }
    set first_stages [synchronizer_first_stages $domain_of]
    puts "synchronizer first stages: [llength $first_stages]"

    # A synchronizer's stages stay together in a chain, so that each stage
    # but the last still feeds only the next one.
    set unit_of [dict create]
    foreach inst $first_stages {
      set group [list $inst]
      set stage $inst
      while {1} {
        set net [[$stage findITerm Q] getNet]
        if {$net eq "NULL" || [$net getITermCount] != 2 || [$net getBTermCount] != 0} {
          break
        }
        set next NULL
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] ne $stage && [[$iterm getMTerm] getName] eq "D"} {
            set next [$iterm getInst]
          }
        }
        if {$next eq "NULL" || ![dict exists $domain_of $next]
            || [dict get $domain_of $next] ne [dict get $domain_of $inst] || [dict exists $unit_of $next]} {
          break
        }
        lappend group $next
        set stage $next
      }
      foreach member $group {
        dict set unit_of $member $group
      }
    }

    set chains {}
    set column [expr {round($::env(SCAN_COLUMN) * $dbu)}]
    foreach {clock count} $::env(SCAN_CHAINS_PER_CLOCK) {
      set flops [dict get $flops_of [list $clock rise]]
      set units {}
      foreach inst $flops {
        if {![dict exists $unit_of $inst]} {
          lappend units [concat [centre $inst] 0 [list [list $inst]]]
        } elseif {[lindex [dict get $unit_of $inst] 0] eq $inst} {
          lappend units [concat [centre $inst] 1 [list [dict get $unit_of $inst]]]
        }
      }

      # Each chain takes a horizontal band of its domain, runs east along
      # the band's upper half and back west along its lower half, column
      # by column in serpentine order, so that it starts and ends near the
      # west pins.
      set units [lsort -integer -decreasing -index 1 $units]
      set total [llength $flops]
      set taken 0
      set next 0
      for {set band 0} {$band < $count} {incr band} {
        set target [expr {($total * ($band + 1) + $count - 1) / $count}]
        set band_units {}
        while {$taken < $target && $next < [llength $units]} {
          set unit [lindex $units $next]
          lappend band_units $unit
          incr taken [llength [lindex $unit 3]]
          incr next
        }
        set half [expr {([llength $band_units] + 1) / 2}]
        set order {}
        foreach leg [list [lrange $band_units 0 $half-1] [lrange $band_units $half end]] direction {east west} {
          set columns [dict create]
          foreach unit $leg {
            dict lappend columns [expr {[lindex $unit 0] / $column}] $unit
          }
          set keys [lsort -integer [dict keys $columns]]
          if {$direction eq "west"} {
            set keys [lreverse $keys]
          }
          set down 1
          foreach key $keys {
            set sorted [lsort -integer -index 1 [dict get $columns $key]]
            if {$down} {
              set sorted [lreverse $sorted]
            }
            lappend order {*}$sorted
            set down [expr {!$down}]
          }
        }

        # The chain must end on a plain flop: the last one changes place
        # with the synchronizer behind it.
        set last [expr {[llength $order] - 1}]
        set plain $last
        while {$plain >= 0 && [lindex $order $plain 2]} {
          incr plain -1
        }
        if {$plain < 0} {
          utl::error FLW 307 "a chain on $clock holds only synchronizers"
        }
        set tail [lindex $order $last]
        lset order $last [lindex $order $plain]
        lset order $plain $tail
        lappend chains [list $clock [concat {*}[lmap unit $order {lindex $unit 3}]]]
      }
    }

    # connections
    set report [open $::env(SCAN_CHAINS) w]
    set core [$block getCoreArea]
    set index 0
    foreach chain $chains {
      lassign $chain clock flops
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 308 "chain $index has no scan_in or scan_out port"
      }

      set port_net [$scan_in getNet]
      if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $port_net
      }
      set net [odb::dbNet_create $block "scan_chain${index}_in"]
      set box [$scan_in getBBox]
      new_buffer "scan_in_buffer${index}" $port_net $net [expr {[$core xMin] + 1000}] [$box yMin]
      foreach flop $flops {
        set scan_data [$flop findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
          utl::error FLW 309 "[$flop getName] is stitched already"
        }
        $scan_data connect $net
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm Q] connect $net
        }
      }

      # The port was tied low until now: its driver goes, with every cell
      # that fed only that driver.
      set port_net [$scan_out getNet]
      if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
        $scan_out connect $port_net
      }
      set source [driver $port_net]
      while {$source ne "NULL" && ![is_port $source]} {
        set inst [$source getInst]
        set old_net [$source getNet]
        $source disconnect
        if {$old_net ne $port_net && [$old_net getITermCount] == 0 && [$old_net getBTermCount] == 0} {
          odb::dbNet_destroy $old_net
        }
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$iterm isOutputSignal]} {
            set used 1
          } else {
            lappend inputs [$iterm getNet]
          }
        }
        if {$used} {
          break
        }
        odb::dbInst_destroy $inst
        set source NULL
        foreach input $inputs {
          if {[$input getITermCount] == 1 && [$input getBTermCount] == 0} {
            set source [driver $input]
          } elseif {[$input getITermCount] == 0 && [$input getBTermCount] == 0} {
            odb::dbNet_destroy $input
          }
        }
      }
      set box [$scan_out getBBox]
      new_buffer "scan_out_buffer${index}" $net $port_net [expr {[$core xMin] + 1000}] [$box yMin]

      puts [format "chain %d: %s, %d flops, %s to %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
      set position 0
      foreach flop $flops {
        puts $report "$index\t$position\t$clock\t[$flop getName]"
        incr position
      }
      incr index
    }
    close $report
    global_connect
    check_supply_pins
  }
}

write_db $::env(OUTPUT_DB)
