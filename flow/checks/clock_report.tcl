source [file dirname [info script]]/../common.tcl

set skew_limit 0.7
set corner $::env(CORNER)

foreach liberty $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(INPUT_DB)
set_parasitic_rc
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RESISTANCE) -capacitance $::env(CLOCK_WIRE_CAPACITANCE)
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "from $::env(SPEF)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_worst_slack -max
puts "clock report of $::env(INPUT_DB) at $corner, parasitics $parasitics"

proc is_clock_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  sta::find_pin [$iterm getName]
}

# early and late arrival of the active edge
proc arrivals {iterm edge} {
  set pin [sta_pin $iterm]
  list [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]
}

# every pin of a clock network below a net, and the flops' clock pins
proc clock_network {net} {
  set pins {}
  set flops {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_gate $inst]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[is_buffer $master] || [is_inverter $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      }
    }
  }
  list $pins $flops
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc ns {value} {
  format %.3f $value
}

# A clock-path limit in the SDC is checked at every pin of the trees.
set path_slew_limit ""
set handle [open $::env(SDC_FILE)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(?:.*\s)?-clock_path\s} "$line " ] &&
      [regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> value]} {
    set path_slew_limit $value
  }
}
close $handle

set failures 0
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set port_net [[$block findBTerm $clock] getNet]
  lassign [clock_network $port_net] pins flops

  # taps and the registers below each
  set taps {}
  foreach inst [$block getInsts] {
    if {[regexp "^${clock}_tap_(\\d+)\$" [$inst getName] -> index]} {
      lappend taps [list $index $inst]
    }
  }
  set tap_of [dict create]
  foreach tap [lsort -integer -index 0 $taps] {
    lassign $tap index inst
    set output [output_of $inst]
    lassign [clock_network [$output getNet]] tap_pins tap_flops
    foreach flop $tap_flops {
      dict set tap_of $flop $index
    }
    lassign [arrivals $output rise] early late
    set register_times {}
    foreach flop $tap_flops {
      lassign [clock_of [$flop getInst]] source edge
      lappend register_times [mean [arrivals $flop $edge]]
    }
    set below [expr {[llength $register_times] ? [ns [mean $register_times]] : "none"}]
    puts [format "tap %s_tap_%d %s: latency %s ns (early %s, late %s), %d registers at %s ns mean" \
      $clock $index $corner [ns [expr {($early + $late) / 2}]] [ns $early] [ns $late] \
      [llength $tap_flops] $below]
  }

  # register arrivals
  set middles {}
  set earliest ""
  set latest ""
  foreach flop $flops {
    lassign [clock_of [$flop getInst]] source edge
    lassign [arrivals $flop $edge] early late
    lappend middles [expr {($early + $late) / 2}]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  if {[llength $middles] == 0} {
    puts "FAIL $clock reaches no register"
    incr failures
    continue
  }
  set average [mean $middles]
  set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set off [tcl::mathfunc::max {*}[lmap value $middles {expr {abs($value - $average)}}]]

  # Pessimism above the last node that every register shares is removed.
  set common ""
  foreach name [list ${clock}_root ${clock}_tap_0] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set common [output_of $inst]
      break
    }
  }
  set shared 0.0
  if {$common ne ""} {
    lassign [arrivals $common rise] early late
    set shared [expr {$late - $early}]
  }
  set skew [expr {$latest - $earliest - $shared}]
  puts [format "clock %s %s: %d registers, mean arrival %s ns, spread %s ns, largest distance from the mean %s ns, skew with derates %s ns" \
    $clock $corner [llength $middles] [ns $average] [ns $spread] [ns $off] [ns $skew]]

  # SRAM clock pins against the mean
  foreach iterm $pins {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set time [mean [arrivals $iterm rise]]
      puts [format "sram %s %s: %s ns, %+.3f ns from the mean" [$iterm getName] $corner [ns $time] \
        [expr {$time - $average}]]
    }
  }

  if {$clock eq "core_clk"} {
    set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
    puts [format "%s core skew %s: %s ns, limit %.3f ns" $verdict $corner [ns $skew] $skew_limit]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }

  # slew at the clock pins, and at every pin when the SDC limits clock paths
  set worst_clock_pin 0.0
  set over 0
  foreach iterm $pins {
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$iterm in $flops || [[[$iterm getInst] getMaster] isBlock] && ![$iterm isOutputSignal]} {
      set worst_clock_pin [expr {max($worst_clock_pin, $slew)}]
    }
    if {$path_slew_limit ne "" && $slew > $path_slew_limit} {
      puts [format "FAIL slew %s %s: %s ns, limit %s ns" [$iterm getName] $corner [ns $slew] $path_slew_limit]
      incr over
    }
  }
  puts [format "clock %s %s: largest clock pin slew %s ns" $clock $corner [ns $worst_clock_pin]]

  # cells of the tree, balancing cells apart
  set buffers 0
  set balancing 0
  foreach iterm $pins {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] || !([is_buffer $master] || [is_inverter $master])} {
      continue
    }
    if {[string match "*_balance_*" [[$iterm getInst] getName]] || [string match "*__clkdlybuf*" [$master getName]]} {
      incr balancing
    } else {
      incr buffers
    }
  }
  puts [format "clock %s %s: %d buffers and inverters, %d balancing cells" $clock $corner $buffers $balancing]
  if {$path_slew_limit ne ""} {
    puts [format "%s clock path slew %s %s: %d of %d pins over %s ns" [expr {$over ? "FAIL" : "PASS"}] \
      $clock $corner $over [llength $pins] $path_slew_limit]
    incr failures $over
  }
}

if {$failures > 0} {
  utl::error FLW 501 "clock report at $corner: $failures failures"
}
