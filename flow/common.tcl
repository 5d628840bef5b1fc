set_thread_count $::env(THREADS)

proc read_libraries {} {
  foreach liberty $::env(LIB_FILES) {
    read_liberty $liberty
  }
}

# Cells off the approved list are never picked by buffering or sizing.
proc exclude_cells {} {
  set handle [open $::env(DONT_USE_FILE)]
  set names [split [string trim [read $handle]]]
  close $handle
  set_dont_use [get_lib_cells -quiet [lmap name $names {expr {"*/$name"}}]]
}

# Wire RC fitted to sign-off's extraction of the r04 database, max rules at
# the slow corner and min rules at the fast one (cap in pF/um, resistance in
# kohm/um). The platform's setRC.tcl is nominal and gives via3 a tenth of
# the kit's resistance. A session with one corner gets the slow values.
set corner_rc {
  slow {
    layers {met1 {1.802e-4 1.666e-3} met2 {1.781e-4 1.666e-3} met3 {2.137e-4 2.32e-4} met4 {2.063e-4 2.33e-4}}
    signal {2.28e-4 1.063e-3}
    clock {2.09e-4 2.02e-4}
  }
  fast {
    layers {met1 {1.536e-4 0.938e-3} met2 {1.396e-4 0.938e-3} met3 {1.793e-4 1.27e-4} met4 {1.719e-4 1.27e-4}}
    signal {1.90e-4 0.662e-3}
    clock {1.73e-4 1.35e-4}
  }
}
set via_resistance {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}

proc set_parasitic_rc {{corners {}}} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {via resistance} $::via_resistance {
    set_layer_rc -via $via -resistance $resistance
  }
  foreach corner [expr {$corners eq "" ? "slow" : $corners}] {
    set scope [expr {$corners eq "" ? {} : [list -corner $corner]}]
    set values [dict get $::corner_rc $corner]
    dict for {layer rc} [dict get $values layers] {
      set_layer_rc -layer $layer -capacitance [lindex $rc 0] -resistance [lindex $rc 1] {*}$scope
    }
    foreach kind {signal clock} {
      lassign [dict get $values $kind] capacitance resistance
      set_wire_rc -$kind -capacitance $capacitance -resistance $resistance {*}$scope
    }
  }
}

proc open_stage {} {
  read_libraries
  read_db $::env(INPUT_DB)
  exclude_cells
  set_parasitic_rc
}

# A constraint that matches nothing only warns in OpenSTA, so the flow
# collects the messages and stops on any of them.
proc read_constraints {} {
  utl::redirectStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      utl::error FLW 901 "constraints: $line"
    }
  }
}

# The functional constraints hold scan_en and test_mode by case analysis,
# which hides both nets from port buffering and repair. They are released
# for those steps, so that the scan enable gets its buffer tree, and held
# again for timing.
proc release_test_ports {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc hold_test_ports {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Scan data pins stay open until the chains are stitched, and only they may
# be left out.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set messages [utl::redirectStringEnd]
  set problems {}
  foreach line [split $messages "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} {
      continue
    }
    if {[regexp {^(.+)/SCD$} $line -> name]} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
        continue
      }
    }
    lappend problems $line
  }
  if {$problems ne ""} {
    puts [join $problems "\n"]
    utl::error FLW 902 "check_setup found [llength $problems] unconstrained or unclocked items"
  }
}

proc check_supply_pins {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    utl::error FLW 903 "$unconnected supply pins are unconnected"
  }
}

proc check_supplies {} {
  foreach net {VPWR VGND} {
    check_power_grid -net $net
  }
  check_supply_pins
}

proc report_slack_by_clock {} {
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    puts [format "slack %s %.3f ns at %s" [get_name $clock] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  report_tns
  report_wns
}

proc is_port {object} {
  string match {*_p_odb__dbBTerm} $object
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_buffer {master} {
  regexp {__(buf|clkbuf|dlygate|clkdlybuf\w*|dlymetal\w*)_\d+$} [$master getName]
}

proc is_inverter {master} {
  regexp {__(inv|clkinv|clkinvlp)_\d+$} [$master getName]
}

# Source port and edge of a flop's clock, through buffers, inverters and
# clock gates.
proc clock_of {flop} {
  set edge [expr {[regexp {n_\d+$} [[$flop getMaster] getName]] ? "fall" : "rise"}]
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    if {$net eq "NULL"} {
      utl::error FLW 301 "[$flop getName] has an unconnected clock"
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      utl::error FLW 302 "clock net [$net getName] of [$flop getName] has no driver"
    }
    if {[is_port $source]} {
      return [list [$source getName] $edge]
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_inverter $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 303 "clock of [$flop getName] passes through [$inst getName] ([$master getName])"
    }
  }
}

proc is_flop {inst} {
  regexp {__s?e?df\w+_\d+$} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  regexp {__se?df\w+_\d+$} [[$inst getMaster] getName]
}

# A synchronizer's first stage takes its data only from flops of other
# clocks, through gates and repair buffers, or from a constant behind an
# asynchronous clear (reset synchronizer).
proc synchronizer_first_stages {domain_of} {
  set stages {}
  dict for {inst clock} $domain_of {
    set foreign 0
    set own 0
    set constant 0
    set nets {}
    foreach pin {D DE} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend nets [[$inst findITerm $pin] getNet]
      }
    }
    set seen [dict create]
    for {set depth 0} {$depth < 16 && $nets ne "" && !$own} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        set source [driver $net]
        if {$source eq "NULL" || [is_port $source]} {
          continue
        }
        set from [$source getInst]
        if {[dict exists $domain_of $from]} {
          if {[dict get $domain_of $from] eq $clock} {
            set own 1
          } else {
            set foreign 1
          }
        } elseif {[[$from getMaster] getType] eq "BLOCK"} {
          set own 1
        } elseif {[regexp {__conb_\d+$} [[$from getMaster] getName]]} {
          set constant 1
        } else {
          foreach iterm [$from getITerms] {
            if {[$iterm isInputSignal]} {
              lappend next [$iterm getNet]
            }
          }
        }
      }
      set nets $next
    }
    set cleared [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
    if {!$own && ($foreign || ($constant && $cleared))} {
      lappend stages $inst
    }
  }
  return $stages
}

# The detailed router's first pass works in squares of ROUTER_SQUARE um from
# the die origin (seven gcells). A pin whose met1 reaches across a square's
# edge with no contact on that side is listed in the square where it has
# no access point, and the router stops with DRT-1231. The RESET_B pin of
# sdfrtp runs 0.145 um past its last contact, and the closing ECO stopped
# so at such registers in runs r10 to r15. Each cell with a pin across an
# edge is moved by a site or two into free room, after every legalization.
proc pin_edge_zones {master} {
  set zones {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set metal {}
    set contacts {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "met1"} {
          lappend metal [$box xMin] [$box xMax]
        } elseif {$layer eq "mcon"} {
          lappend contacts [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    if {$metal eq "" || $contacts eq ""} {
      continue
    }
    set low [tcl::mathfunc::min {*}$metal]
    set high [tcl::mathfunc::max {*}$metal]
    lappend zones [list $low [tcl::mathfunc::min {*}$contacts]] [list [tcl::mathfunc::max {*}$contacts] $high]
  }
  return $zones
}

proc crosses_edge {zones x square {mirrored 0} {width 0}} {
  foreach zone $zones {
    lassign $zone low high
    if {$mirrored} {
      lassign [list [expr {$width - $high}] [expr {$width - $low}]] low high
    }
    set edge [expr {(($x + $low) / $square + 1) * $square}]
    if {($x + $low) % $square == 0 || $edge < $x + $high} {
      return 1
    }
  }
  return 0
}

proc clear_router_squares {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set square [expr {round($::env(ROUTER_SQUARE) * $dbu)}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set zones_of [dict create]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    dict lappend rows [[$inst getBBox] yMin] $inst
    if {![dict exists $zones_of $master]} {
      dict set zones_of $master [pin_edge_zones $master]
    }
  }
  set moved 0
  set stuck {}
  dict for {y insts} $rows {
    foreach inst $insts {
      set zones [dict get $zones_of [$inst getMaster]]
      set mirrored [expr {[$inst getOrient] in {MY R180}}]
      set width [[$inst getMaster] getWidth]
      if {$zones eq "" || [$inst isFixed] || ![crosses_edge $zones [lindex [$inst getLocation] 0] $square $mirrored $width]} {
        continue
      }
      set box [$inst getBBox]
      set done 0
      foreach shift {-1 1 -2 2} {
        set x0 [expr {[$box xMin] + $shift * $site}]
        set x1 [expr {[$box xMax] + $shift * $site}]
        if {[crosses_edge $zones $x0 $square $mirrored $width]} {
          continue
        }
        # a site of room is left beside a tie cell (npc.2)
        set free 1
        foreach other $insts {
          set other_box [$other getBBox]
          set room [expr {[regexp {__conb_\d+$} [[$other getMaster] getName]] ? $site : 0}]
          if {$other ne $inst && [$other_box xMax] + $room > $x0 && [$other_box xMin] - $room < $x1} {
            set free 0
            break
          }
        }
        set row_free 0
        foreach row [$block getRows] {
          set row_box [$row getBBox]
          if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= $x0 && [$row_box xMax] >= $x1} {
            set row_free 1
          }
        }
        if {$free && $row_free} {
          $inst setLocation $x0 [$box yMin]
          incr moved
          set done 1
          break
        }
      }
      if {!$done} {
        lappend stuck [$inst getName]
      }
    }
  }
  puts "router squares: $moved cells moved off a square's edge, [llength $stuck] without room"
  foreach name $stuck {
    puts "  no room beside $name"
  }
}
