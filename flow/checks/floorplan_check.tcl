source [file dirname [info script]]/../common.tcl

# targets
set die_size {6022.32 995.52}
set target_utilization 0.46
set utilization_tolerance 0.01
set aspect_range {5.5 6.5}
set routing_layers {met1 met4}
set pin_layers {met2 met3}
set chains_per_clock {rx_clk 3 core_clk 4 hclk 1}
set bank_orientation MX
set capture_reach 60
set position_tolerance 20
set outside_share 0.01

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
}

# settings
foreach {name value} [list MIN_ROUTING_LAYER [lindex $routing_layers 0] \
    MAX_ROUTING_LAYER [lindex $routing_layers 1] SCAN_CHAINS_PER_CLOCK $chains_per_clock] {
  if {$::env($name) ne $value} {
    fail "setting $name is '$::env($name)', the target is '$value'"
  }
}

# utilization at floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {$used / [$core dx] / [$core dy]}]
puts [format "utilization at floorplan: %.1f%%" [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization at floorplan is %.1f%%, the target %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}]]
}

read_db $::env(PLACED_DB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$tech getDbUnitsPerMicron]

# outline
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, aspect ratio %.2f" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $aspect]
if {abs([um [$die dx]] - [lindex $die_size 0]) > 0.005 || abs([um [$die dy]] - [lindex $die_size 1]) > 0.005} {
  fail [format "die is %.2f x %.2f um, the frozen outline %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
    {*}$die_size]
}
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail [format "aspect ratio %.2f is outside %s to %s" $aspect {*}$aspect_range]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "utilization placed: %.1f%% (taps, scan and buffers included)" \
  [expr {100 * $placed_area / [$core dx] / [$core dy]}]]

# routing layers
foreach {getter layer} [list getMinRoutingLayer [lindex $routing_layers 0] \
    getMaxRoutingLayer [lindex $routing_layers 1]] {
  set level [$block $getter]
  if {$level != [[$tech findLayer $layer] getRoutingLevel]} {
    fail "database routing layer ($getter) is level $level, the target is $layer"
  }
}

# banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {^g_slice\\?\[(\d+)\\?\][./]u_bank[./]u_sram[./]u_macro$} [$inst getName] -> slice]} {
    fail "macro [$inst getName] is not a lane slice's SRAM"
    continue
  }
  lappend banks [list $slice $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[lmap bank $banks {lindex $bank 0}] ne {0 1 2 3 4 5 6 7}} {
  fail "banks of slices [lmap bank $banks {lindex $bank 0}], expected 0 to 7"
}
set previous ""
set channels {}
foreach bank $banks {
  lassign $bank slice inst
  set box [$inst getBBox]
  if {[$inst getOrient] ne $bank_orientation} {
    fail "bank $slice [$inst getName] is in orientation [$inst getOrient], the target FS ($bank_orientation)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "bank $slice is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]
      || [$box yMax] > [$core yMax]} {
    fail "bank $slice lies outside the core"
  }
  set grid [$tech getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "bank $slice is off the manufacturing grid"
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2 - ([$core yMin] + [$core yMax]) / 2}]
  set shift [expr {-$::env(MACRO_ROW_SHIFT) * $dbu}]
  if {abs($middle - $shift) > 10 * [[[lindex [$block getRows] 0] getSite] getHeight]} {
    fail [format "bank %d is %.1f um off the middle of the strip, planned %.1f um" $slice [um $middle] [um $shift]]
  }
  if {$previous ne ""} {
    set gap [expr {[$box xMin] - [$previous xMax]}]
    if {[$box yMin] != [$previous yMin]} {
      fail "bank $slice is not in one row with the bank west of it"
    }
    if {$gap <= 0} {
      fail "bank $slice is not east of bank [expr {$slice - 1}]"
    } elseif {abs([um $gap] - $::env(CHANNEL_WIDTH)) > 0.5} {
      fail [format "channel west of bank %d is %.2f um, the setting %s um" $slice [um $gap] \
        $::env(CHANNEL_WIDTH)]
    }
    lappend channels [list [$previous xMax] [$box yMin] [$box xMin] [$box yMax]]
  }
  set previous $box
  puts [format "bank %d: %s at (%.3f, %.3f), %s" $slice [$inst getName] [um [$box xMin]] [um [$box yMin]] \
    [$inst getOrient]]
}

# unit placement
# Buffers and inverters that placement adds join no unit's area, so they
# are left out, and up to 1% of a unit's other cells may lie outside it.
set centres [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [is_buffer $master] || [is_inverter $master]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(g_slice\[\d\]\.u_bank/write)_} $name -> unit]
      && ![regexp {^(g_slice\[\d\]\.u_bank/read_data)\[} $name -> unit]
      && ![regexp {^([^/]+)/} $name -> unit]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend centres $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hold_units {label units box} {
  global centres position_tolerance outside_share
  set reach [expr {round($position_tolerance * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  lassign $box x0 y0 x1 y1
  set count 0
  set outside 0
  foreach unit $units {
    if {![dict exists $centres $unit]} {
      fail "$label: no cells of $unit"
      continue
    }
    foreach centre [dict get $centres $unit] {
      lassign $centre x y
      incr count
      if {$x < $x0 - $reach || $x > $x1 + $reach || $y < $y0 - $reach || $y > $y1 + $reach} {
        incr outside
      }
    }
  }
  puts [format "placement %s: %d cells, %d outside (%.2f, %.2f) to (%.2f, %.2f)" $label $count $outside \
    {*}[lmap value $box {um $value}]]
  if {$outside > $outside_share * $count} {
    fail [format "%s: %d of %d cells lie outside (%.2f, %.2f) to (%.2f, %.2f)" $label $outside $count \
      {*}[lmap value $box {um $value}]]
  }
}

if {[llength $banks] == 8} {
  set row_top [[[lindex $banks 0 1] getBBox] yMax]
  set row_bottom [[[lindex $banks 0 1] getBBox] yMin]
  for {set slice 0} {$slice < 8} {incr slice} {
    set box [[lindex $banks $slice 1] getBBox]
    set east [$core xMax]
    if {$slice < 7} {
      set east [[[lindex $banks [expr {$slice + 1}] 1] getBBox] xMin]
    }
    hold_units "slice $slice" [lmap unit {u_align u_fifo u_queue u_bank/write} {expr {"g_slice\[$slice\].$unit"}}] \
      [list [$box xMin] $row_top $east [$core yMax]]
    hold_units "read capture $slice" [list "g_slice\[$slice\].u_bank/read_data"] \
      [list [$box xMin] [expr {$row_bottom - round($capture_reach * $dbu)}] [$box xMax] $row_bottom]
  }
  set north [expr {$row_top + round($::env(REGION_MARGIN) * $dbu)}]
  set middle [expr {([[[lindex $banks 3 1] getBBox] xMax] + [[[lindex $banks 4 1] getBBox] xMin]) / 2}]
  set half [expr {([[[lindex $banks 4 1] getBBox] xMin] - [[[lindex $banks 3 1] getBBox] xMin]) / 2}]
  foreach {unit height} $::env(SHARED_UNIT_ROWS) {
    set top [expr {$north + round($height * $dbu)}]
    hold_units [string map {u_ {}} $unit] $unit [list [expr {$middle - $half}] $north [expr {$middle + $half}] $top]
    set north $top
  }
  foreach unit $::env(SOUTH_UNITS) {
    hold_units [string map {u_ {}} $unit] $unit [list [expr {$middle - $half}] [$core yMin] [expr {$middle + $half}] \
      [expr {$row_bottom - round($::env(REGION_MARGIN) * $dbu)}]]
  }
  hold_units crossbar u_xbar [list [$core xMin] $row_top [$core xMax] [$core yMax]]
  hold_units "reader, gather and packer" {u_read u_gather u_packer} \
    [list [expr {[$die xMin] + [$die dx] * 2 / 3}] [$core yMin] [$core xMax] $row_bottom]
  hold_units "registers and configuration crossing" {u_regs u_cfg} \
    [list [$core xMin] [$core yMin] [[[lindex $banks 0 1] getBBox] xMax] $row_bottom]
}

# keep-outs
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0
        && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail [format "no soft blockage over the channel at x %.2f to %.2f um" [um $x0] [um $x1]]
  }
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set short_rows 0
set halo_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $::env(ROW_MIN_WIDTH)} {
    incr short_rows
  }
  foreach bank $banks {
    set bank_box [[lindex $bank 1] getBBox]
    if {[$box xMax] > [$bank_box xMin] - $halo && [$box xMin] < [$bank_box xMax] + $halo
        && [$box yMax] > [$bank_box yMin] - $halo && [$box yMin] < [$bank_box yMax] + $halo} {
      incr halo_rows
    }
  }
}
if {$short_rows > 0} {
  fail "$short_rows rows are shorter than $::env(ROW_MIN_WIDTH) um"
}
if {$halo_rows > 0} {
  fail "$halo_rows rows enter the halo of a bank"
}
# The channel blockages are soft, so the placer may still leave a few cells
# there. They are counted, not failed.
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [is_buffer $master] || [is_inverter $master]
      || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr intruders
    }
  }
}
puts "logic cells in the channels between banks: $intruders"

# pins
set word_order {}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $pin_layers} {
    fail "port $name is on $layer"
  }
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^(rx_word|rx_clk)} $name]} {
    set expected north
  } elseif {[regexp {^(ppi_|core_clk$)} $name]} {
    set expected south
    if {$x < [$die xMin] + 2 * [$die dx] / 3} {
      fail [format "port %s at x %.2f um is west of the east third" $name [um $x]]
    }
  } else {
    set expected west
  }
  if {$side ne $expected} {
    fail "port $name is on the $side side, the target $expected"
  }
  if {[regexp {^rx_word\[(\d+)\]$} $name -> bit]} {
    set lane [expr {$bit / 12}]
    set bank_box [[lindex $banks $lane 1] getBBox]
    if {$x < [$bank_box xMin] || $x > [$bank_box xMax]} {
      fail [format "rx_word\[%d\] at x %.2f um is not over slice %d" $bit [um $x] $lane]
    }
    lappend word_order [list $x $bit]
  }
  if {$name eq "rx_clk" && abs($x - $die_middle) > $::env(CHANNEL_WIDTH) * $dbu / 2} {
    fail [format "rx_clk at x %.2f um is off the middle of the north edge" [um $x]]
  }
}
set bits [lmap pair [lsort -integer -index 0 $word_order] {lindex $pair 1}]
for {set bit 0} {$bit < 96} {incr bit} {
  if {[lindex $bits $bit] != $bit} {
    fail "rx_word bits are out of lane order west to east"
    break
  }
}

# scan chains
set domain_of [dict create]
set flops 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr flops
    if {![is_scan_flop $inst]} {
      fail "flop [$inst getName] has no scan"
      continue
    }
    dict set domain_of $inst [clock_of $inst]
  }
}
set first_stages [synchronizer_first_stages $domain_of]
set scan_enable [[$block findBTerm scan_en] getNet]

# Loads reached through buffers: scan data pins and output ports.
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend sinks $inst
    } elseif {[$iterm isInputSignal] && [is_buffer [$inst getMaster]]} {
      lappend sinks {*}[scan_sinks [[$inst findITerm X] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

set index 0
set stitched [dict create]
set lengths [dict create]
foreach {clock count} $chains_per_clock {
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last NULL
    set ended 0
    while {$net ne "NULL"} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        fail "chain $index reaches [llength $sinks] scan inputs from net [$net getName]:\
          [lmap sink [lrange $sinks 0 3] {$sink getName}]"
        break
      }
      set sink [lindex $sinks 0]
      if {[is_port $sink]} {
        if {[$sink getName] ne "scan_out\[$index\]"} {
          fail "chain $index ends at port [$sink getName]"
        }
        set ended 1
        break
      }
      if {[dict exists $stitched $sink]} {
        fail "chain $index meets [$sink getName] a second time"
        break
      }
      dict set stitched $sink $index
      incr length
      set last $sink
      set domain [dict get $domain_of $sink]
      if {$domain ne [list $clock rise]} {
        fail "chain $index ($clock) holds [$sink getName] on $domain"
      }
      set net [[$sink findITerm Q] getNet]
    }
    if {!$ended} {
      fail "chain $index does not reach scan_out\[$index\]"
    }
    if {$last ne "NULL" && $last in $first_stages} {
      fail "chain $index ends on the synchronizer first stage [$last getName]"
    }
    puts "chain $index: $clock, $length flops"
    dict lappend lengths $clock $length
    incr index
  }
}
dict for {clock counts} $lengths {
  set counts [lsort -integer $counts]
  if {[lindex $counts end] - [lindex $counts 0] > 3} {
    fail "chains on $clock are unbalanced: $counts"
  }
}
if {[dict size $stitched] != [dict size $domain_of]} {
  fail "[expr {[dict size $domain_of] - [dict size $stitched]}] of [dict size $domain_of] scan flops are on no chain"
}
set free 0
dict for {inst clock} $domain_of {
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set source [driver $net]
    if {$source eq "NULL" || [is_port $source] || ![is_buffer [[$source getInst] getMaster]]} {
      set net NULL
    } else {
      set net [[[$source getInst] findITerm A] getNet]
    }
  }
  if {$net eq "NULL"} {
    incr free
  }
}
if {$free > 0} {
  fail "$free scan flops have their scan enable off scan_en"
}

puts "floorplan check: $failures violations"
if {$failures > 0} {
  exit 1
}
