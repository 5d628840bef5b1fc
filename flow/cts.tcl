source [file dirname [info script]]/common.tcl

define_corners slow fast
foreach corner {slow fast} {
  foreach liberty $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(INPUT_DB)
exclude_cells
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set segment [expr {round($::env(CLOCK_SEGMENT) * $dbu)}]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
}

proc is_clock_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

# Clock pins on a net and below its buffers: flops, SRAMs and clock gates.
# The buffers are returned too.
proc clock_sinks {net} {
  set sinks {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || ([is_flop $inst] || [is_clock_gate $inst]) && $pin eq "CLK"} {
        lappend sinks $iterm
      } elseif {[is_buffer $master]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        utl::error FLW 401 "clock net [$net getName] reaches [$inst getName]/$pin ([$master getName])"
      }
    }
  }
  list $sinks $buffers
}

# Earlier buffering of a clock net is taken out, its sinks joined to the
# net itself.
proc unbuffer {net} {
  lassign [clock_sinks $net] sinks buffers
  if {[llength $buffers] == 0} {
    return $sinks
  }
  foreach sink $sinks {
    $sink disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  foreach sink $sinks {
    $sink connect $net
  }
  return $sinks
}

proc new_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers at equal steps of at most one segment along an L-shaped path
# that runs first along the axis named, the last one at the end point.
proc clock_path {name net from to first last} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  set length [expr {$dx + $dy}]
  set count [expr {max(1, int(ceil(double($length) / $::segment)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set distance [expr {double($length) * $step / $count}]
    if {$first eq "y"} {
      set y [expr {$y0 + $sy * min($distance, $dy)}]
      set x [expr {$x0 + $sx * max(0.0, $distance - $dy)}]
    } else {
      set x [expr {$x0 + $sx * min($distance, $dx)}]
      set y [expr {$y0 + $sy * max(0.0, $distance - $dx)}]
    }
    set buffer_name [expr {$step == $count ? $last : "${name}_$step"}]
    set net [new_clock_buffer $buffer_name $::env(CLOCK_BUFFER) $net $x $y]
  }
  return $net
}

# Symmetric binary tree from a node at the middle of the taps: with evenly
# spaced taps every tap sees the same branch lengths and buffers.
proc binary_tree {clock path net x y taps} {
  set half [expr {[llength $taps] / 2}]
  foreach side {0 1} group [list [lrange $taps 0 $half-1] [lrange $taps $half end]] {
    if {[llength $group] == 0} {
      continue
    }
    if {[llength $group] == 1} {
      lassign [lindex $group 0] index tap_x tap_y
      clock_path "${clock}_branch_$path$side" $net [list $x $y] [list $tap_x $tap_y] x "${clock}_tap_$index"
      continue
    }
    set xs [lmap tap $group {lindex $tap 1}]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set end [clock_path "${clock}_branch_$path$side" $net [list $x $y] [list $centre $y] x \
      "${clock}_node_$path$side"]
    binary_tree $clock $path$side $end $centre $y $group
  }
}

# macro row
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
  }
}
set banks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks]
set core [$block getCoreArea]
set row_bottom [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set row_middle [expr {($row_bottom + $row_top) / 2}]
set channel [expr {[[lindex $banks 1] xMin] - [[lindex $banks 0] xMax]}]

set clock_nets {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set sinks [unbuffer $port_net]
  foreach sink $sinks {
    $sink disconnect
  }

  # The core taps stand in the channel west of each bank at the row's
  # middle, fed from a tree in the south band, so that the north and south
  # leaves of a tap are about equally far from it. The rx taps stand over
  # the banks' centres in the north band, and hclk has one tap at its sinks.
  set taps {}
  switch $clock {
    core_clk {
      set tree_y [expr {([$core yMin] + $row_bottom) / 2}]
      foreach box $banks {
        lappend taps [list [llength $taps] [expr {[$box xMin] - $channel / 2}] $row_middle \
          [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
    rx_clk {
      set tree_y [expr {($row_top + [$core yMax]) / 2}]
      foreach box $banks {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend taps [list [llength $taps] $centre $tree_y $centre]
      }
    }
    default {
      lassign [centroid [lmap sink $sinks {pin_centre $sink}]] x tree_y
      lappend taps [list 0 $x $tree_y $x]
    }
  }

  set port_box [$port getBBox]
  set from [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  if {[llength $taps] == 1} {
    clock_path "${clock}_spine" $port_net $from [lrange [lindex $taps 0] 1 2] y "${clock}_tap_0"
  } else {
    set xs [lmap tap $taps {lindex $tap 1}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set root [clock_path "${clock}_spine" $port_net $from [list $middle $tree_y] y "${clock}_root"]
    binary_tree $clock "" $root $middle $tree_y $taps
  }

  # Each sink goes to the tap of the nearest bank, and there to a leaf by
  # its side of the macro row and by kind, so that clock gates and SRAMs
  # are balanced apart from the registers.
  set leaves [dict create]
  foreach sink $sinks {
    lassign [pin_centre $sink] x y
    set best ""
    foreach tap $taps {
      set distance [expr {abs($x - [lindex $tap 3])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $tap 0]]
      }
    }
    set side [expr {$y > $row_middle ? "north" : "south"}]
    set inst [$sink getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : [is_clock_gate $inst] ? "gates" : "registers"}]
    dict lappend leaves [list [lindex $best 1] $side $kind] $sink
  }
  dict for {key members} [lsort -stride 2 -index 0 $leaves] {
    lassign $key index side kind
    lassign [centroid [lmap sink $members {pin_centre $sink}]] x y
    set tap_net [$block findNet "${clock}_tap_$index"]
    set name "${clock}_tap_${index}_${side}_$kind"
    set leaf_net [new_clock_buffer $name $::env(CLOCK_BUFFER) $tap_net $x $y]
    foreach sink $members {
      $sink connect $leaf_net
    }
    lappend clock_nets $name
    puts [format "leaf %s: %d sinks at (%.1f, %.1f)" $name [llength $members] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # gated nets get trees of their own
  set gates [lmap sink $sinks {expr {[is_clock_gate [$sink getInst]] ? [$sink getInst] : [continue]}}]
  set pending $gates
  while {[llength $pending] > 0} {
    set pending [lassign $pending gate]
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    lappend clock_nets [$gated getName]
    foreach sink [unbuffer $gated] {
      if {[is_clock_gate [$sink getInst]]} {
        lappend pending [$sink getInst]
      }
    }
  }
  puts [format "clock %s: %d sinks, %d clock gates at the leaves, %d taps, %d leaves" $clock \
    [llength $sinks] [llength $gates] [llength $taps] [dict size $leaves]]
}
global_connect

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# trees below the leaves and the gates
clock_tree_synthesis -clk_nets $clock_nets {*}$::env(CTS_ARGS)
detailed_placement
set_propagated_clock [all_clocks]

# Each leaf of registers, each clock gate and each SRAM clock pin is
# brought to the latest mean register arrival of its clock by delay cells
# ahead of it. The delays are nominal slow-corner figures for a light load,
# and each pass measures again.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.80
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.48
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.34
  sky130_fd_sc_hd__clkbuf_2 0.18
}

# clock pins of the flops below a net, through buffers and gates
proc flops_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[is_clock_gate $inst]} {
      lappend found {*}[flops_below [[$inst findITerm GCLK] getNet]]
    } elseif {[is_buffer [$inst getMaster]] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found {*}[flops_below [[$inst findITerm X] getNet]]
    } elseif {[is_flop $inst]} {
      lappend found $iterm
    }
  }
  return $found
}

# clock pins of the gates below a net, through buffers
proc gates_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[is_clock_gate $inst]} {
      lappend found $iterm
    } elseif {[is_buffer [$inst getMaster]] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found {*}[gates_below [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# SRAM clock pins on a net
proc macros_below {net} {
  lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}
}

proc late_arrival {iterm} {
  get_property [sta::find_pin [$iterm getName]] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set added 0
for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set inserted 0
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set units {}
    foreach inst [$block getInsts] {
      if {![regexp "^${clock}_tap_\\d+_(north|south)_(\\w+)\$" [$inst getName] -> side kind]} {
        continue
      }
      set leaf_net [[$inst findITerm X] getNet]
      switch $kind {
        registers {
          lappend units [list [$inst findITerm A] [flops_below $leaf_net] 1]
        }
        macros {
          lappend units [list [$inst findITerm A] [macros_below $leaf_net] 0]
        }
        gates {
          foreach gate_pin [gates_below $leaf_net] {
            lappend units [list $gate_pin [flops_below [[[$gate_pin getInst] findITerm GCLK] getNet]] 1]
          }
        }
      }
    }
    set measured {}
    foreach unit $units {
      lassign $unit input pins sets_target
      if {[llength $pins] > 0} {
        lappend measured [list $input [mean [lmap pin $pins {late_arrival $pin}]] $sets_target]
      }
    }
    set registers [lmap unit $measured {expr {[lindex $unit 2] ? [lindex $unit 1] : [continue]}}]
    if {[llength $registers] == 0} {
      continue
    }
    set target [tcl::mathfunc::max {*}$registers]
    set latencies [lmap unit $measured {lindex $unit 1}]
    puts [format "balance pass %d %s: %d units, mean arrival %.3f to %.3f ns, target %.3f ns" $pass $clock \
      [llength $measured] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $target]
    foreach unit $measured {
      lassign $unit input latency
      set short [expr {$target - $latency}]
      if {$short <= $::env(CLOCK_BALANCE_TOLERANCE)} {
        continue
      }
      set chosen ""
      foreach {cell delay} $delay_cells {
        if {$chosen eq "" || abs($short - $delay) < abs($short - $chosen_delay)} {
          set chosen $cell
          set chosen_delay $delay
        }
      }
      lassign [pin_centre $input] x y
      incr added
      insert_buffer -buffer_cell $chosen -load_pins [list [$input getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "${clock}_balance_$added" -net_name "${clock}_balance_$added"
      incr inserted
    }
  }
  puts "balance pass $pass: $inserted delay cells"
  if {$inserted == 0} {
    break
  }
  detailed_placement
}

# timing repair against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_slack_by_clock
report_worst_slack -min
report_design_area
write_db $::env(OUTPUT_DB)
