source [file dirname [info script]]/common.tcl

# The electrical step also times the typical corner, where sign-off
# judges the slew at the clock pins.
set corners [expr {$::env(STEP) eq "electrical" ? {slow typical fast} : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach liberty $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(INPUT_DB)
exclude_cells
set_parasitic_rc {slow fast}
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set output [file rootname $::env(OUTPUT_DB)]

# Antenna rounds on the routed nets. repair_antennas adds no diode to a net
# that has one (GRT-0243), and each of its rounds rerouted the whole block
# in run r06. Here each violating gate pin gets one diode beside its cell,
# only the diodes move in legalization, and only their nets are routed
# again. Each round is a session of its own: a second detailed_route in one
# session routed the whole block again (25,451 violations in its first
# iteration, on a copy of the r06 database).
proc violating_pins {report} {
  set pins {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line] && [info exists pin]} {
      dict set pins $pin $net
    }
  }
  close $handle
  return $pins
}

proc add_diodes {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
  set diode_pin [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]
  set before [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
  set buffer_master [[ord::get_db] findMaster $::env(ANTENNA_BUFFER)]
  set nets {}
  set diodes {}
  set added 0
  set buffered 0
  global_route -start_incremental
  dict for {pin net_name} [violating_pins $report] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL"} {
      utl::error FLW 801 "antenna report names an unknown pin $pin"
    }
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y

    # A pin that is still over the ratio with two of these diodes on its net
    # has them on another piece of the lowest metal: in run r22 a 101 um
    # met1 run reached a scan input, and its six diodes joined the net on
    # met2. The pin gets a buffer beside it instead, and the run ends on the
    # buffer's input, whose gate is about nine times that of a register's.
    set earlier [lmap peer [$net getITerms] {expr {[string match antenna_diode_* [[$peer getInst] getName]] ? $peer : [continue]}}]
    if {[llength $earlier] >= 2} {
      set index 0
      while {[$block findInst antenna_buffer_$index] ne "NULL" || [$block findNet antenna_buffer_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $buffer_master antenna_buffer_$index]
      set output [odb::dbNet_create $block antenna_buffer_net_$index]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend diodes $buffer
      lappend nets $net $output
      incr buffered
      continue
    }

    set index 0
    while {[$block findInst antenna_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master antenna_diode_$index]
    lappend diodes $diode
    [$diode findITerm $diode_pin] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend nets $net
    incr added
  }
  foreach inst $before {
    $inst setPlacementStatus LOCKED
  }
  foreach diode $diodes {
    dpl::set_padding_inst $diode 1 1
  }
  detailed_placement
  foreach inst $before {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique [concat $nets [neighbour_nets $diodes]]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  access_nets
  global_route -end_incremental -allow_congestion -congestion_iterations $::env(INCREMENTAL_ROUTE_ITERATIONS) \
    -congestion_report_file $::env(REPORT_DIR)/7_eco_antenna_congestion.rpt
  puts "eco antenna round: $added diodes and $buffered buffers on [llength [lsort -unique $nets]] nets"
}

# Signal nets of the cells that stand within a site of the given cells in
# their row. The router keeps the wires of untouched nets, and a new cell
# beside an old one can take the access point of the old cell's pin: the
# first ECO of r07 stopped with DRT-1231 on a register's reset pin next to
# its new cells. Those nets are routed again with the changed ones. Nets
# with more than max_pins pins keep their wires: routed again, a reset
# branch of 37 registers needs an access point at each of them among
# wires that stay, and r10's ECO stopped with DRT-1231 at one of them.
proc neighbour_nets {changed {max_pins 8}} {
  set block [ord::get_db_block]
  set bucket 20000
  set gap [[[lindex [$block getRows] 0] getSite] getWidth]
  set index [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      set box [$inst getBBox]
      dict lappend index "[$box yMin],[expr {[$box xMin] / $bucket}]" $inst
    }
  }
  set nets [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $gap}]
    set x1 [expr {[$box xMax] + $gap}]
    for {set b [expr {$x0 / $bucket - 1}]} {$b <= $x1 / $bucket} {incr b} {
      set key "[$box yMin],$b"
      if {![dict exists $index $key]} {
        continue
      }
      foreach other [dict get $index $key] {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box xMax] < $x0 || [$other_box xMin] > $x1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
              && [$net getITermCount] + [llength [$net getBTerms]] <= $max_pins} {
            dict set nets $net 1
          }
        }
      }
    }
  }
  dict keys $nets
}

# The incremental route keeps the wires of untouched nets, and they can
# cover every access point of a pin whose net is routed again (DRT-1231 in
# r07, on a register's reset pin whose cell and neighbours had not changed).
# A second detailed_route in the same session routes every net again, and
# on a copy of r07 that left 685 violations. So the step stops with exit
# code 3, the Makefile adds the cell that the router named (its message
# "Pin CELL/PIN does not have access point") to ACCESS_FILE and runs the
# step again from its input database; each cell in that file has its own
# nets and its neighbours' nets routed again with the changed ones.
proc access_nets {} {
  set block [ord::get_db_block]
  if {![file exists $::env(ACCESS_FILE)]} {
    return {}
  }
  set handle [open $::env(ACCESS_FILE)]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set nets {}
  foreach name $names {
    # the router's message may escape the brackets of the name, or not
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 802 "cell $name in $::env(ACCESS_FILE) not found"
    }
    # the cell's own nets, and the short nets of the cells beside every
    # cell on them, since each of their pins needs an access point again
    set cells [list $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
        if {[$net getITermCount] <= 64} {
          foreach peer [$net getITerms] {
            lappend cells [$peer getInst]
          }
        }
      }
    }
    foreach net [neighbour_nets [lsort -unique $cells]] {
      lappend nets $net
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[llength $names] > 0} {
    puts "eco: [llength $nets] nets at [llength $names] cells that lacked an access point are routed again"
  }
  return $nets
}

# The right-hand cells of abutting pairs of the given masters, in either
# order, keyed by name.
proc npc_pairs {pairs} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set found [dict create]
  dict for {y cells} $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 inst
      if {$previous ne "" && [lindex $previous 1] == $x0} {
        set left [[[lindex $previous 2] getMaster] getName]
        set right [[$inst getMaster] getName]
        foreach {first second} $pairs {
          if {($left eq $first && $right eq $second) || ($left eq $second && $right eq $first)} {
            dict set found [$inst getName] $inst
          }
        }
      }
      set previous $cell
    }
  }
  return $found
}

proc route_changed {arguments} {
  if {![catch {detailed_route {*}$arguments} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "eco: a pin without access point; the step runs again with its cell's nets routed again"
  exit 3
}

# what each net connects, and where each cell stands and what it is
proc connections {net} {
  lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc layout_state {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [connections $net]
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  list $nets $cells
}

# Legalization and routing of what changed since layout_state gave
# before_nets and before_cells, inside an incremental global route that
# the caller started before the changes.
proc place_and_route_changes {before_nets before_cells drc_report} {
  set block [ord::get_db_block]
  # Only new and resized cells move in legalization, with a site of room
  # on each side. Abutting a register, a new delay cell left its reset
  # pin without an access point (DRT-1231 in r07, also with the
  # neighbours' wires destroyed).
  # The right-hand cell of each abutting pair in NPC_PAIRS moves with
  # them, since the two cells' nitride poly cut shapes meet with a step
  # that breaks the kit's npc.2 rule (run r22: an o21ai_0 beside an
  # and2_0, seen only in sign-off's DRC).
  set spaced [npc_pairs $::env(NPC_PAIRS)]
  puts "eco: [dict size $spaced] cells abut a cell that breaks npc.2 beside them"
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
        && [lindex [dict get $before_cells $name] 1] eq [[$inst getMaster] getName]
        && ![dict exists $spaced $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      dpl::set_padding_inst $inst 1 1
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  clear_router_squares

  # wires of every net whose pins changed or moved, and of the nets of
  # the cells beside new, moved or resized cells
  set changed 0
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]
        || [dict get $before_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed_cells $inst
    }
  }
  set beside [neighbour_nets $changed_cells]
  foreach net $beside {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed_cells] cells new, moved or resized, [llength $beside] nets of cells beside them"
  foreach net [$block getNets] {
    set name [$net getName]
    set moved [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [connections $net]}]
    if {!$moved} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set now [list [$inst getLocation] [[$inst getMaster] getName]]
        if {![dict exists $before_cells [$inst getName]] || [dict get $before_cells [$inst getName]] ne $now} {
          set moved 1
          break
        }
      }
    }
    if {$moved && [$net getSigType] ni {POWER GROUND}} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "eco: $changed nets to route again"
  access_nets

  # The layout leaves a few gcells over capacity by a track, which
  # detailed routing resolves. An incremental route that reaches one of
  # them stops with GRT-0116 unless congestion is allowed (run r24's
  # final round, 38 nets).
  global_route -end_incremental -allow_congestion -congestion_iterations $::env(INCREMENTAL_ROUTE_ITERATIONS) \
    -congestion_report_file $::env(REPORT_DIR)/7_eco_congestion.rpt

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  route_changed [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1]
}

# Cells of each drive family (base name and drive number) that the
# approved list allows, smallest first.
proc drive_families {} {
  set handle [open $::env(DONT_USE_FILE)]
  set banned [split [string trim [read $handle]]]
  close $handle
  set families [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[regexp {^(.*)_(\d+)$} $name -> base drive] && $name ni $banned} {
        dict lappend families $base [list $drive $name]
      }
    }
  }
  dict map {base cells} $families {lmap cell [lsort -integer -index 0 $cells] {lindex $cell 1}}
}

# The next larger approved cell of an instance's drive family, or "".
proc next_drive {families inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_\d+$} $name -> base] || ![dict exists $families $base]} {
    return ""
  }
  set cells [dict get $families $base]
  set index [lsearch -exact $cells $name]
  if {$index < 0 || $index + 1 >= [llength $cells]} {
    return ""
  }
  lindex $cells [expr {$index + 1}]
}

# {pin limit value} of each pin over the given share of its slew or
# capacitance limit at a corner, from OpenSTA's report of the worst pins.
# A line of that report that is not a pin's figures, a title or a rule
# stops the step.
proc limit_pins {kind corner share} {
  utl::redirectStringBegin
  report_check_types -$kind -corner $corner -max_count 2000 -digits 6
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max |min |Pin\s|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\((VIOLATED|MET)\))?$} $line -> pin limit value slack]} {
      utl::error FLW 803 "unread line in the $kind report: $line"
    }
    if {$value > $share * $limit} {
      lappend pins [list $pin $limit $value]
    }
  }
  return $pins
}

# slew at a pin at one corner, the larger of rise and fall
proc corner_slew {pin corner} {
  array set keys [list -corner $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [[sta::find_pin $pin] vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scenes max 0 6]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# clock pins of registers, clock gates and macros (is_clock_gate is
# flow/cts.tcl's)
proc clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst] || [is_clock_gate $inst]} {
      lappend pins [$inst findITerm CLK]
    } elseif {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[regexp {^clk\d*$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

# the cell that drives the net of a pin given by name, or "" for a port
proc driving_cell {pin_name} {
  set block [ord::get_db_block]
  # OpenSTA's name of a pin: the cell's name, which may hold slashes and
  # brackets, a slash and the pin's name
  set iterm NULL
  if {[regexp {^(.*)/([^/]+)$} $pin_name -> name mterm]} {
    foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
      set inst [$block findInst $candidate]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $mterm]
        break
      }
    }
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 804 "report names an unknown pin $pin_name"
  }
  set source [driver [$iterm getNet]]
  if {$source eq "NULL" || [is_port $source]} {
    return ""
  }
  $source getInst
}

# {kind pin value limit driver} of each gate pin over ELECTRICAL_SHARE of
# its slew or capacitance limit at ss, and of each clock pin whose slew at
# typical is over that share of CLOCK_PIN_SLEW; the driver is "" for a port
proc electrical_pins {clock_pins} {
  set share $::env(ELECTRICAL_SHARE)
  set found {}
  foreach kind {max_slew max_capacitance} {
    foreach item [limit_pins $kind slow $share] {
      lassign $item pin limit value
      lappend found [list $kind $pin $value $limit [driving_cell $pin]]
    }
  }
  foreach iterm $clock_pins {
    set slew [corner_slew [$iterm getName] typical]
    if {$slew > $share * $::env(CLOCK_PIN_SLEW)} {
      lappend found [list clock_slew [$iterm getName] $slew $::env(CLOCK_PIN_SLEW) [driving_cell [$iterm getName]]]
    }
  }
  return $found
}

switch $::env(STEP) {
  repair {
    # Sign-off's own parasitics when it has run on this layout, else those
    # that the finishing stage extracted. Extraction here would change the
    # router's wires, which detailed routing then rejects (DRT-1010).
    # The final rounds read the ECO's own extraction of their routed layout
    # (ECO_PARASITICS, corner and file pairs), and balance no clock.
    set final [expr {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""}]
    set spefs [list slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef]
    if {$final} {
      foreach {corner spef} $::env(ECO_PARASITICS) {
        read_spef -corner $corner $spef
      }
      puts "eco: final round, parasitics from $::env(ECO_PARASITICS)"
    } elseif {[file exists [lindex $spefs 1]] && [file exists [lindex $spefs 3]]
        && [file mtime [lindex $spefs 1]] > [file mtime $::env(INPUT_DB)]} {
      foreach {corner spef} $spefs {
        read_spef -corner $corner $spef
      }
      puts "eco: parasitics from $::env(ECO_SPEF_DIR)"
    } else {
      read_spef [file rootname $::env(INPUT_DB)].spef
      puts "eco: parasitics from [file rootname $::env(INPUT_DB)].spef"
    }
    report_slack_by_clock
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    lassign [layout_state] before_nets before_cells

    remove_fillers
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    global_route -start_incremental

    # One more pass of clock balancing, on extracted parasitics, takes up what
    # the routes around the macros changed.
    # The early tail is padded in the final rounds as well. In run r24 the
    # first round's repair and routes left registers 0.135 ns under the core
    # clock's median, and the skew at ss 4 ps over the specification.
    set margin $::env(ECO_FINAL_SETUP_MARGIN)
    set ::clock_procedures_only 1
    source [file dirname [info script]]/cts.tcl
    if {!$final} {
      balance_clocks 1 {} 0
      set margin $::env(ECO_SETUP_MARGIN)
    }
    foreach clock $::env(ECO_TAIL_CLOCKS) {
      pad_clock_tails $clock $::env(ECO_CLOCK_TAIL)
    }

    # No repair_design here. In run r04 it lost 1.7 ns of setup on nets
    # whose parasitics the edits had dropped. On a copy of the r06 database
    # with sign-off's parasitics it repaired 36 nets by buffers whose new
    # nets had no parasitics in its view (EST-0027); after routing and two
    # antenna rounds 1,031 pins were over the slew limit against 411, the
    # worst at one of its buffers (3.3 ns).
    # The new nets are estimated until they are routed, and in r08 the pop
    # path from lane 7 to lane 0 lost 0.13 ns between this estimate and the
    # ECO's own extraction (+0.012 to -0.118 ns), so setup is repaired with
    # a margin. In r10 the pop path went from +0.17 ns in this estimate to
    # -0.039 ns routed, with the nets of the new clock and repair cells
    # estimated (EST-0027), so a final round repairs again on the routed
    # layout's own extraction, where only its few new or resized cells are
    # estimated.
    # The final rounds only resize. A pin swap or a new buffer reconnects
    # nets, which then lose their extracted parasitics until they are
    # routed again, and the repair's estimate of them was far too good: in
    # run r24 one swap and one resize gave +0.33 ns on the pop decision in
    # the estimate and +0.19 ns routed, and in run r26 a second final
    # round of three pin swaps gave +0.27 ns in the estimate and -0.03 ns
    # routed. A resized cell keeps its nets and their parasitics.
    set moves {}
    if {$final} {
      set moves {-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal}
    }
    repair_timing -setup -repair_tns 100 -setup_margin $margin {*}$moves
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

    place_and_route_changes $before_nets $before_cells $::env(REPORT_DIR)/7_eco_drc.rpt
    write_db $::env(OUTPUT_DB)
  }

  electrical {
    # Each gate output over ELECTRICAL_SHARE of its slew or capacitance
    # limit at ss, and each clock pin whose slew at typical is over that
    # share of CLOCK_PIN_SLEW, has its driver replaced by the next larger
    # cell of its family, pass by pass on the ECO's extraction of its
    # routed layout, where a resized cell keeps its nets and their
    # parasitics. A diode or a new cell is not used: their nets would be
    # estimated until routed. Sign-off's electrical check reads slew and
    # capacitance at ss, its clocks check the clock pins' slew at typical;
    # the typical corner here times the slow corner's extraction, which
    # gives more slew than sign-off's typical one.
    foreach {corner spef} $::env(ECO_PARASITICS) {
      read_spef -corner $corner $spef
    }
    set ::clock_procedures_only 1
    source [file dirname [info script]]/cts.tcl
    set families [drive_families]
    set clock_pins [clock_pins]
    lassign [layout_state] before_nets before_cells
    set started 0
    set resized {}
    set unmended {}
    for {set pass 1} {1} {incr pass} {
      set over [electrical_pins $clock_pins]
      if {$pass > 4} {
        break
      }
      set drivers [dict create]
      foreach item $over {
        lassign $item kind pin value limit inst
        puts [format "eco electrical pass %d: %s %s %.4f, limit %.4f, driver %s" $pass $kind $pin $value $limit \
          [expr {$inst eq "" ? "a port" : [$inst getName]}]]
        if {$inst eq ""} {
          dict set unmended $pin "driven by a port"
        } else {
          dict set drivers [$inst getName] $inst
        }
      }
      set count 0
      dict for {name inst} $drivers {
        set larger [next_drive $families $inst]
        if {$larger eq ""} {
          dict set unmended $name "[[$inst getMaster] getName] has no larger approved cell"
          continue
        }
        if {!$started} {
          remove_fillers
          global_route -start_incremental
          set started 1
        }
        puts "eco electrical pass $pass: $name [[$inst getMaster] getName] to $larger"
        $inst swapMaster [[ord::get_db] findMaster $larger]
        dict set resized $name $larger
        incr count
      }
      if {$count == 0} {
        break
      }
    }
    dict for {name reason} $unmended {
      puts "eco electrical: not mended, $name: $reason"
    }
    foreach item $over {
      lassign $item kind pin value limit
      puts [format "eco electrical: still over %.2f of the limit, %s %s %.4f, limit %.4f" \
        $::env(ELECTRICAL_SHARE) $kind $pin $value $limit]
    }
    puts "eco electrical: [dict size $resized] cells resized, [llength $over] pins still over\
      [format %.2f $::env(ELECTRICAL_SHARE)] of their limit on the extraction"
    if {$started} {
      place_and_route_changes $before_nets $before_cells $::env(REPORT_DIR)/7_eco_drc_electrical.rpt
    }
    write_db $::env(OUTPUT_DB)
  }

  extract {
    # the routed ECO layout's parasitics for the final round, in a session
    # of their own (extraction changes the router's wires, DRT-1010)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(EXTRACT_SPEF)
    extract_parasitics -ext_model_file $::env(RCX_RULES_FAST)
    write_spef [file rootname $::env(EXTRACT_SPEF)].fast.spef
    read_spef -corner slow $::env(EXTRACT_SPEF)
    read_spef -corner fast [file rootname $::env(EXTRACT_SPEF)].fast.spef
    report_slack_by_clock
    report_worst_slack -min
  }

  antenna {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set report $::env(REPORT_DIR)/7_eco_antennas_$::env(ROUND).rpt
    if {[check_antennas -report_file $report]} {
      add_diodes $report
      route_changed [list -output_drc $::env(REPORT_DIR)/7_eco_drc_$::env(ROUND).rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1]
    } else {
      puts "eco antenna round: no violation"
    }
    write_db $::env(OUTPUT_DB)
  }

  finish {
    check_antennas -report_file $::env(REPORT_DIR)/7_eco_antennas.rpt

    # Verilog keeps nets and instances in one name space.
    foreach net [$block getNets] {
      if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
      }
    }

    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    check_supplies
    write_db $::env(OUTPUT_DB)
    write_def $output.def

    # The netlist leaves out cells without signal pins: taps, fill and decap.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        if {$signals == 0} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $output.v

    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $output.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES_FAST)
    write_spef $output.fast.spef
    read_spef -corner slow $output.spef
    read_spef -corner fast $output.fast.spef
    report_slack_by_clock
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
  }
}
