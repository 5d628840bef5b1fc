source [file dirname [info script]]/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
exclude_cells

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# banks in slice order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_CELL)} {
    continue
  }
  if {![regexp {^g_slice\\?\[(\d+)\\?\]\.} [$inst getName] -> slice]} {
    utl::error FLW 101 "SRAM [$inst getName] is outside the lane slices"
  }
  lappend banks [list $slice $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[lmap bank $banks {lindex $bank 0}] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 102 "expected banks of slices 0 to 7, found [lmap bank $banks {lindex $bank 0}]"
}
set sram [[lindex $banks 0 1] getMaster]
set sram_width [$sram getWidth]
set sram_height [$sram getHeight]

# outline, fixed at the RTL freeze
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
set core [$block getCoreArea]
set margin_x [$core xMin]
set margin_y [$core yMin]
set core_width [$core dx]
set core_height [$core dy]
set die_width [[$block getDieArea] dx]
set die_height [[$block getDieArea] dy]

# The macro row must fill the core length exactly: eight macros, seven
# channels and two end channels, all on the site grid.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
proc snap {value grid} {
  expr {round(double($value) / $grid) * $grid}
}
set channel [snap [expr {$::env(CHANNEL_WIDTH) * $dbu}] $site_width]
set end_channel [snap [expr {$::env(END_CHANNEL_WIDTH) * $dbu}] $site_width]
set row_width [expr {8 * $sram_width + 7 * $channel + 2 * $end_channel}]
if {$row_width != $core_width} {
  utl::error FLW 103 [format "macro row of %.2f um does not fill the core length of %.2f um" \
    [expr {double($row_width) / $dbu}] [expr {double($core_width) / $dbu}]]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set sram_area [expr {8.0 * $sram_width * $sram_height}]
puts [format "outline: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, aspect ratio %.2f" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$sram_area / $dbu / $dbu}] \
  [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] \
  [expr {double($core_width) / $core_height}]]

# The macro row stands MACRO_ROW_SHIFT south of the middle, because the
# north band carries the lane slices and the crossbar's broadcast along the
# strip, and the south band little but the read side. The SRAMs' bottom
# edges take the row boundary near there that puts their top edges nearest
# 0.8 um above a multiple of 6.9 um, where their pins routed cleanly.
set row_height [$site getHeight]
set pitch_top [expr {round(6.9 * $dbu)}]
set offset_top [expr {round(0.8 * $dbu)}]
set shift [expr {round($::env(MACRO_ROW_SHIFT) * $dbu)}]
set middle [expr {($core_height - $sram_height - 2 * $shift) / 2 / $row_height}]
set best ""
for {set row [expr {$middle - 10}]} {$row <= $middle + 10} {incr row} {
  set bottom [expr {$margin_y + $row * $row_height}]
  set residue [expr {($bottom + $sram_height - $offset_top) % $pitch_top}]
  set cost [expr {min($residue, $pitch_top - $residue) * 100 + abs($row - $middle)}]
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $bottom]
  }
}
set bottom_edge [lindex $best 1]
set top_edge [expr {$bottom_edge + $sram_height}]

source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# one tie cell per constant input, placed with the logic
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# macro row, flipped about the x axis
set bank_x {}
foreach bank $banks {
  lassign $bank slice inst
  set x [expr {$margin_x + $end_channel + $slice * ($sram_width + $channel)}]
  $inst setOrient MX
  $inst setLocation $x $bottom_edge
  $inst setPlacementStatus FIRM
  lappend bank_x $x
}

# hard halo, no short rows
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# Logic kept out of the channels between banks leaves them to the clock,
# read address and write control buffers; filled, their mouths overflow.
for {set slice 0} {$slice < 7} {incr slice} {
  set left [expr {[lindex $bank_x $slice] + $sram_width}]
  set right [lindex $bank_x [expr {$slice + 1}]]
  create_blockage -soft -region [lmap value [list $left $bottom_edge $right $top_edge] {
    expr {double($value) / $dbu}
  }]
}

# pins
proc place_port {name layer x y} {
  set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
  set width [expr {double($width) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
  set size [list $width 1.0]
  if {$layer eq $::env(PIN_LAYER_WEST)} {
    set size [list 1.0 $width]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary -placed_status
}
proc on_track {layer axis value} {
  set tech [[ord::get_db] getTech]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [$tech getDbUnitsPerMicron]
  set value [expr {round($value * $dbu)}]
  expr {double($origin + round(double($value - $origin) / $step) * $step) / $dbu}
}
set die_x [expr {double($die_width) / $dbu}]
set die_y [expr {double($die_height) / $dbu}]
set long_edge $::env(PIN_LAYER_NORTH_SOUTH)
set west $::env(PIN_LAYER_WEST)
set sram_um [expr {double($sram_width) / $dbu}]

for {set lane 0} {$lane < 8} {incr lane} {
  set slice_x [expr {double([lindex $bank_x $lane]) / $dbu}]
  for {set bit 0} {$bit < 12} {incr bit} {
    set x [on_track $long_edge x [expr {$slice_x + ($bit + 0.5) * $sram_um / 12}]]
    place_port "rx_word\[[expr {12 * $lane + $bit}]\]" $long_edge $x [expr {$die_y - 0.5}]
  }
}
place_port rx_clk $long_edge [on_track $long_edge x [expr {$die_x / 2}]] [expr {$die_y - 0.5}]

# The PPI follows the D-PHY lane order with the clock lane between lanes 1
# and 2, where core_clk (the PHY's byte clock) enters too.
set south {}
foreach lane {0 1 clock 2 3} {
  if {$lane eq "clock"} {
    lappend south core_clk ppi_clk_request
    continue
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend south "ppi_data\[[expr {16 * $lane + $bit}]\]"
  }
  lappend south "ppi_valid\[[expr {2 * $lane}]\]" "ppi_valid\[[expr {2 * $lane + 1}]\]" \
    "ppi_request\[$lane\]" "ppi_ready\[$lane\]"
}
set start [expr {$die_x * 2 / 3}]
set step [expr {($die_x - $start) / [llength $south]}]
set index 0
foreach port $south {
  place_port $port $long_edge [on_track $long_edge x [expr {$start + ($index + 0.5) * $step}]] 0.5
  incr index
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set west_ports [concat hclk hresetn hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] \
  [bus hwdata 32] hready [bus hrdata 32] hreadyout hresp irq rx_rst_n core_rst_n scan_en \
  test_mode [bus scan_in 8] [bus scan_out 8]]
set top [expr {double($margin_y + $core_height) / $dbu}]
set step [expr {double($core_height) / $dbu / [llength $west_ports]}]
set index 0
foreach port $west_ports {
  place_port $port $west 0.5 [on_track $west y [expr {$top - ($index + 0.5) * $step}]]
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne ""} {
  utl::error FLW 104 "ports without a place: $unplaced"
}

# pin order
set order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == $die_height} {
    lappend order [list north $x [$bterm getName] $x $y]
  } elseif {[$box yMin] == 0} {
    lappend order [list south $x [$bterm getName] $x $y]
  } else {
    lappend order [list west [expr {-$y}] [$bterm getName] $x $y]
  }
}
set pins [open $::env(PIN_ORDER) w]
foreach side {north south west} {
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $order $side]] {
    lassign $pin side key name x y
    puts $pins [format "%s\t%s\t%.3f\t%.3f" $side $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $pins

set used [expr {$cell_area + $sram_area}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f), utilization %.1f%%" \
  $die_x $die_y [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] \
  [expr {double($margin_x) / $dbu}] [expr {double($margin_y) / $dbu}] \
  [expr {100.0 * $used / $core_width / $core_height}]]
foreach bank $banks {
  lassign $bank slice inst
  set box [$inst getBBox]
  puts [format "bank %d: %s %s at (%.3f, %.3f) to (%.3f, %.3f)" $slice [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

write_db $::env(OUTPUT_DB)
