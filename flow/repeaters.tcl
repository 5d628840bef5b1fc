# Repeaters planned by distance on nets whose loads span three or more bank
# columns (Dalea-BRG specification, Repeaters). The placer's buffer trees on the
# crossbar broadcast broke the antenna and slew limits after routing in r06.
# Repeaters marked dont_touch stopped repair_design (RSZ-3006), so later
# repair may size them and buffer a segment.

# bank column of an x coordinate: column c runs from bank c's west edge to
# bank c+1's, column 0 from the core's west edge
proc column_of {x edges} {
  set column 0
  for {set c 1} {$c < [llength $edges]} {incr c} {
    if {$x >= [lindex $edges $c]} {
      set column $c
    }
  }
  return $column
}

proc placer_buffer {inst} {
  expr {[is_buffer [$inst getMaster]] && [regexp {(^|/)place\d+$} [$inst getName]]
        && ![$inst isDoNotTouch]}
}

# leaf loads of a net through the placer's buffers, and those buffers
proc leaf_loads {net} {
  set leaves {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[placer_buffer $inst]} {
        lappend buffers $inst
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend leaves $iterm
      }
    }
    if {[llength [$current getBTerms]] > 0 && $current ne $net} {
      # an output port behind a placer buffer: the net is left alone
      return [list {} {}]
    }
  }
  return [list $leaves $buffers]
}

# The loads of many broadcast nets lie together, such as the eight lanes'
# address bits at a bank's address pins, and repeaters at their centroids
# stood up to 65 in a square of 50 um (run r07). Global routing's antenna
# passes then took 10 to 20 minutes each in that congestion, against about
# one without the repeaters. Each repeater therefore takes the nearest
# square of REPEATER_BIN um in its row of squares, then in the rows above
# and below, that holds fewer than REPEATER_BIN_CAP repeaters.
proc free_bin {x y} {
  global repeater_bins
  set size [expr {round($::env(REPEATER_BIN) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set bx [expr {$x / $size}]
  set by [expr {$y / $size}]
  for {set distance 0} {$distance < 200} {incr distance} {
    foreach dy {0 -1 1} {
      foreach dx [expr {$distance == 0 ? {0} : [list -$distance $distance]}] {
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {![dict exists $repeater_bins $key] || [dict get $repeater_bins $key] < $::env(REPEATER_BIN_CAP)} {
          dict incr repeater_bins $key
          if {$dx == 0 && $dy == 0} {
            return [list $x $y]
          }
          return [list [expr {($bx + $dx) * $size + $size / 2}] [expr {($by + $dy) * $size + $size / 2}]]
        }
      }
    }
  }
  utl::error FLW 702 "no free square for a repeater near ($x, $y)"
}

# A repeater on the input net, driving the given loads from a net of its own,
# at the nearest free square to (x, y). Returns its output net.
proc add_repeater {input x y loads} {
  global repeater_index
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(REPEATER_CELL)]
  while {[$block findInst repeater_$repeater_index] ne "NULL" || [$block findNet repeater_net_$repeater_index] ne "NULL"} {
    incr repeater_index
  }
  set repeater [odb::dbInst_create $block $master repeater_$repeater_index]
  set output [odb::dbNet_create $block repeater_net_$repeater_index]
  [$repeater findITerm A] connect $input
  [$repeater findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [free_bin $x $y] x y
  $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $repeater setPlacementStatus PLACED
  return $output
}

proc plan_repeaters {} {
  global repeater_bins repeater_index
  set repeater_index 0
  set repeater_bins [dict create]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(REPEATER_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 701 "repeater cell $::env(REPEATER_CELL) not found"
  }
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks [[$inst getBBox] xMin]
    }
  }
  set edges [lsort -integer $banks]
  set edges [lreplace $edges 0 0 [[$block getCoreArea] xMin]]
  set min_columns $::env(REPEATER_MIN_COLUMNS)
  set max_loads $::env(REPEATER_MAX_LOADS)
  set min_slack $::env(REPEATER_MIN_SLACK)

  # nets driven by a logic cell whose leaf loads span the columns
  set plans {}
  set critical 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set source [driver $net]
    if {$source eq "NULL" || [is_port $source] || [placer_buffer [$source getInst]]
        || [[$source getInst] isDoNotTouch]} {
      continue
    }
    if {[$net getITermCount] > $max_loads + 1 && [$net getITermCount] > 2} {
      continue
    }
    lassign [leaf_loads $net] leaves buffers
    if {[llength $leaves] == 0 || [llength $leaves] > $max_loads} {
      continue
    }
    set columns [dict create]
    set clocked 0
    foreach iterm $leaves {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
        break
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend columns [column_of $x $edges] $iterm
    }
    if {$clocked || [dict size $columns] < $min_columns} {
      continue
    }
    # Nets on the critical paths, such as the lane status into the deskew,
    # keep the placer's timing-driven buffers.
    set slack [get_property [sta::find_pin [$source getName]] slack_max]
    if {$slack < $min_slack} {
      incr critical
      continue
    }
    lappend plans [list $net $source $leaves $buffers $columns]
  }

  set span [expr {$::env(REPEATER_MAX_SPAN) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set removed 0
  set added 0
  set between 0
  foreach plan $plans {
    lassign $plan net source leaves buffers columns
    # the placer's buffers out, every leaf back on the root net
    foreach iterm $leaves {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      if {$output ne "NULL" && [$output getITermCount] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
    }

    lassign [$source getAvgXY] found driver_x driver_y
    set home [column_of $driver_x $edges]
    # The driver's own column gets a repeater beside the driver for its
    # loads. Each side gets a launch repeater beside the driver, then a
    # chain with one repeater at the centroid of each column's loads. In
    # run r09 one repeater beside the driver fed both chains, and those
    # nets, 1.4 to 1.75 mm long, held the five pins over the slew limit and
    # the net over the antenna ratio.
    if {[dict exists $columns $home]} {
      add_repeater $net $driver_x $driver_y [dict get $columns $home]
      incr added
    }
    foreach side {west east} {
      set chain [lsort -integer [expr {$side eq "west" ? "-decreasing" : "-increasing"}] \
        [lmap column [dict keys $columns] {expr {($side eq "west" ? $column < $home : $column > $home) ? $column : [continue]}}]]
      if {[llength $chain] == 0} {
        continue
      }
      set previous [add_repeater $net $driver_x $driver_y {}]
      incr added
      set px $driver_x
      set py $driver_y
      foreach column $chain {
        set loads [dict get $columns $column]
        set x [expr {round([tcl::mathop::+ {*}[lmap iterm $loads {lindex [$iterm getAvgXY] 1}]] / double([llength $loads]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap iterm $loads {lindex [$iterm getAvgXY] 2}]] / double([llength $loads]))}]
        # evenly spaced repeaters where two in the chain would stand more
        # than REPEATER_MAX_SPAN apart
        set steps [expr {max(1, int(ceil((abs($x - $px) + abs($y - $py)) / double($span))))}]
        for {set step 1} {$step < $steps} {incr step} {
          set previous [add_repeater $previous [expr {round($px + ($x - $px) * $step / double($steps))}] \
            [expr {round($py + ($y - $py) * $step / double($steps))}] {}]
          incr added
          incr between
        }
        set previous [add_repeater $previous $x $y $loads]
        incr added
        set px $x
        set py $y
      }
    }
  }
  puts [format "repeaters: %d nets over %d or more columns, %d left to repair with under %.1f ns of slack, %d placer buffers removed, %d repeaters added, %d of them between columns" \
    [llength $plans] $min_columns $critical $min_slack $removed $added $between]
}
