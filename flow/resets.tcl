# Reset trees planned by distance after global placement (Dalea-BRG
# specification, Reset distribution). Left to the placer and repair, the
# output of each reset synchronizer reached its 1,100 reset pins through up
# to eight chained buffers across the strip (run r15). A chain of buffers
# that also drove the leaves of each column was slower still, so the chain
# now carries only its wire, the next chain cell and one tap for each band
# of a column.

# roots: the bypass mux of each synchronizer, and the buffer of hresetn
proc reset_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach {domain synchronizer} {core u_core_reset rx u_rx_reset} {
    set root NULL
    foreach inst [$block getInsts] {
      if {[string match "$synchronizer/*" [$inst getName]] && ![is_flop $inst]
          && [$inst findITerm S] ne "NULL"} {
        set root [output_net $inst]
      }
    }
    if {$root eq "NULL"} {
      utl::error FLW 601 "no bypass mux in $synchronizer"
    }
    lappend roots $domain $root
  }
  set port [[$block findBTerm hresetn] getNet]
  set buffers [lmap iterm [$port getITerms] {expr {[is_buffer [[$iterm getInst] getMaster]] ? [$iterm getInst] : [continue]}}]
  if {[llength $buffers] != 1} {
    utl::error FLW 602 "hresetn has [llength $buffers] port buffers"
  }
  lappend roots hclk [output_net [lindex $buffers 0]]
  return $roots
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# every buffer below the root out, its loads back on the root
proc unbuffer_reset {root} {
  set loads {}
  set buffers {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]] && ![$inst isDoNotTouch] && [output_net $inst] ne "NULL"
          && [llength [[output_net $inst] getBTerms]] == 0} {
        lappend buffers $inst
        lappend pending [output_net $inst]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  foreach buffer $buffers {
    set output [output_net $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  list $loads [llength $buffers]
}

proc add_reset_buffer {domain master input x y loads} {
  global reset_index
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  while {[$block findInst reset_${domain}_$reset_index] ne "NULL"} {
    incr reset_index
  }
  set name reset_${domain}_$reset_index
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm [expr {[is_inverter $master] ? "Y" : "X"}]] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc centre_of {iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# leaf buffers for a band of one column, each over a run of loads in x
proc add_leaves {domain input loads} {
  set sorted [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} $loads]
  set groups [expr {int(ceil([llength $sorted] / double($::env(RESET_LEAF_LOADS))))}]
  set per_group [expr {int(ceil([llength $sorted] / double($groups)))}]
  for {set first 0} {$first < [llength $sorted]} {incr first $per_group} {
    set group [lrange $sorted $first [expr {$first + $per_group - 1}]]
    add_reset_buffer $domain $::env(RESET_LEAF_CELL) $input {*}[centre_of $group] $group
  }
  return $groups
}

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

# A tap restores the polarity of its chain node, so that every leaf
# buffer sees the reset true.
proc add_tap {domain node inverted x y loads} {
  set master [expr {$inverted ? $::env(RESET_TAP_INVERTER) : $::env(RESET_TAP_BUFFER)}]
  set tap [add_reset_buffer $domain $master $node $x $y {}]
  add_leaves $domain $tap $loads
}

proc plan_resets {} {
  global reset_index
  set reset_index 0
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {$::env(RESET_MAX_SPAN) * $dbu}]
  set margin [expr {round($::env(RESET_BAND_MARGIN) * $dbu)}]
  foreach master [list $::env(RESET_CHAIN_CELL) $::env(RESET_TAP_BUFFER) $::env(RESET_TAP_INVERTER) $::env(RESET_LEAF_CELL)] {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      utl::error FLW 603 "reset cell $master not found"
    }
  }
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
  set edges [lreplace [lmap bank $banks {[$bank getBBox] xMin}] 0 0 [[$block getCoreArea] xMin]]
  set row_top [[[lindex $banks 0] getBBox] yMax]
  set row_bottom [[[lindex $banks 0] getBBox] yMin]
  set row_middle [expr {($row_top + $row_bottom) / 2}]
  set band_y [dict create north [expr {$row_top + $margin}] south [expr {$row_bottom - $margin}]]

  # channels beside the banks, the ends included, where a tap for the far
  # band is placed
  set channels [list [expr {([[$block getCoreArea] xMin] + [lindex $edges 1]) / 2}]]
  for {set column 0} {$column < [llength $banks]} {incr column} {
    set east [expr {$column + 1 < [llength $banks] ? [[[lindex $banks $column+1] getBBox] xMin] : [[$block getCoreArea] xMax]}]
    lappend channels [expr {([[[lindex $banks $column] getBBox] xMax] + $east) / 2}]
  }
  set column_ends [concat $edges [[$block getCoreArea] xMax]]

  foreach {domain root} [reset_roots] {
    lassign [unbuffer_reset $root] loads removed
    set groups [dict create]
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [column_of $x $edges] [expr {$y > $row_middle ? "north" : "south"}] $iterm
    }
    lassign [[driver $root] getAvgXY] found root_x root_y
    set home [column_of $root_x $edges]
    set near_band [expr {$root_y > $row_middle ? "north" : "south"}]
    set far_band [expr {$near_band eq "north" ? "south" : "north"}]
    set chain_y [dict get $band_y $near_band]

    # A reset whose loads all lie less than RESET_MIN_COLUMNS bank columns
    # from its root takes its taps straight from the root.
    set columns [lsort -integer [dict keys $groups]]
    set chained [expr {[tcl::mathfunc::max {*}[lmap column $columns {expr {abs($column - $home)}}]] >= $::env(RESET_MIN_COLUMNS)}]
    set nodes [dict create]
    set chain 0
    set depth 0
    if {!$chained} {
      foreach column $columns {
        dict set nodes $column [list $root 0 {}]
      }
    } else {
      foreach side {west east} {
        set side_columns [lmap column $columns {expr {($side eq "west" ? $column < $home : $column >= $home) ? $column : [continue]}}]
        if {$side eq "west"} {
          set side_columns [lsort -integer -decreasing $side_columns]
        }
        if {[llength $side_columns] == 0} {
          continue
        }
        # The launch cell stands beside the synchronizer and drives only the
        # next chain cell, which is placed mid-column like the others.
        set node [add_reset_buffer $domain $::env(RESET_CHAIN_CELL) $root $root_x $root_y {}]
        set cells 1
        set px $root_x
        set py $root_y
        foreach column $side_columns {
          set x [expr {([lindex $column_ends $column] + [lindex $column_ends $column+1]) / 2}]
          set steps [expr {max(1, int(ceil((abs($x - $px) + abs($chain_y - $py)) / double($span))))}]
          for {set step 1} {$step <= $steps} {incr step} {
            set node [add_reset_buffer $domain $::env(RESET_CHAIN_CELL) $node \
              [expr {round($px + ($x - $px) * $step / double($steps))}] \
              [expr {round($py + ($chain_y - $py) * $step / double($steps))}] {}]
            incr cells
          }
          set px $x
          set py $chain_y
          dict set nodes $column [list $node [expr {$cells % 2}] [list $x $chain_y]]
        }
        incr chain $cells
        set depth [expr {max($depth, $cells)}]
      }
    }

    set taps 0
    set leaves 0
    dict for {column bands} $groups {
      lassign [dict get $nodes $column] node inverted beside
      set band_loads [dict create north {} south {}]
      foreach {band iterm} $bands {
        dict lappend band_loads $band $iterm
      }
      set near [dict get $band_loads $near_band]
      set far [dict get $band_loads $far_band]
      # On a chain the taps stand beside their chain cell, so that the
      # chain drives no wire to the leaves. Without a chain they stand at
      # the centre of their loads, and the far band's tap in the nearest
      # channel, because the macro row leaves no site between.
      if {[llength $near] > 0} {
        set place [expr {$beside ne "" ? $beside : [centre_of $near]}]
        incr leaves [add_tap $domain $node $inverted {*}$place $near]
        incr taps
      }
      if {[llength $far] > 0} {
        set channel [nearest [lindex [centre_of $far] 0] [lrange $channels $column $column+1]]
        set place [expr {$beside ne "" ? $beside : [list $channel [dict get $band_y $far_band]]}]
        incr leaves [add_tap $domain $node $inverted {*}$place $far]
        incr taps
      }
    }
    puts [format "reset %s: %d loads, %d placer buffers removed, chain of %d cells, %d taps, %d leaf buffers, depth %d" \
      $domain [llength $loads] $removed $chain $taps $leaves [expr {$depth + 2}]]
  }
}
