set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc signal_pins {cell} {
  set pins {}
  foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
    if {![$pin is_bus]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc read_ports {file} {
  set ports {}
  set handle [open $file]
  set header 1
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {$header} {
      if {[lrange [split $line "\t"] 0 5] ne {port direction use interface side layer}} {
        fail "$file: unexpected header $line"
      }
      set header 0
      continue
    }
    lassign [split $line "\t"] name direction use interface side layer
    dict set ports $name [list $direction $use]
    dict lappend ::table_layers $name $layer
  }
  close $handle
  return $ports
}

# ports of the RTL top, one entry a bit
proc read_rtl_ports {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "module $::env(DESIGN)\n" $text]
  set end [string first "\n);" $text $start]
  if {$start < 0 || $end < 0} {
    fail "$file has no module $::env(DESIGN)"
    return {}
  }
  set header [string range $text $start $end]
  set ports {}
  foreach line [split $header "\n"] {
    if {![regexp {^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$} $line \
        -> direction msb lsb name]} {
      if {[regexp {^\s*(input|output|inout)\M} $line]} {
        fail "$file: port line not understood: [string trim $line]"
      }
      continue
    }
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  return $ports
}

# outline, pins and obstructions of the abstract
proc read_abstract {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set abstract [dict create size {} pins {} obstructions {}]
  set pin ""
  set in_obstructions 0
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        dict set abstract size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
        dict set abstract pins $pin [dict create direction "" use signal layers {} boxes {}]
      }
      DIRECTION {
        if {$pin ne ""} {
          dict set abstract pins $pin direction [string tolower [lindex $words 1]]
        }
      }
      USE {
        if {$pin ne ""} {
          dict set abstract pins $pin use [string tolower [lindex $words 1]]
        }
      }
      OBS {
        set in_obstructions 1
      }
      LAYER {
        set layer [lindex $words 1]
        if {$pin ne ""} {
          dict with abstract {
            dict set pins $pin layers [lsort -unique [concat [dict get $pins $pin layers] $layer]]
          }
        }
      }
      RECT {
        set box [lrange $words 1 4]
        if {$pin ne ""} {
          dict with abstract {
            dict set pins $pin boxes [concat [dict get $pins $pin boxes] [list [list $layer {*}$box]]]
          }
        } elseif {$in_obstructions} {
          dict with abstract {
            dict lappend obstructions $layer $box
          }
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          set pin ""
        } elseif {$in_obstructions && [llength $words] == 1} {
          set in_obstructions 0
        }
      }
    }
  }
  return $abstract
}

proc read_die {file} {
  set handle [open $file]
  set units ""
  while {[gets $handle line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      close $handle
      return [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]
    }
  }
  close $handle
  fail "$file has no die area"
  return {}
}

proc untimed {name} {
  foreach pattern $::env(UNTIMED_PORTS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc check_library {corner file ports} {
  set cell [get_lib_cells -quiet $::env(DESIGN)_$corner/$::env(DESIGN)]
  if {$cell eq ""} {
    fail "$file has no cell $::env(DESIGN) in library $::env(DESIGN)_$corner"
    return {}
  }

  # ports against the design
  set seen {}
  foreach pin [signal_pins $cell] {
    set name [get_name $pin]
    dict set seen $name 1
    if {![dict exists $ports $name]} {
      fail "$corner: $name is not a port of the design"
      continue
    }
    lassign [dict get $ports $name] direction use
    if {$use ne "signal"} {
      fail "$corner: supply $name is not a pg pin"
    } elseif {[get_property $pin direction] ne $direction} {
      fail "$corner: $name is [get_property $pin direction], the RTL has $direction"
    }
  }
  foreach name [dict keys $ports] {
    lassign [dict get $ports $name] direction use
    if {$use ne "signal"} {
      set pin [$cell find_liberty_port $name]
      if {$pin eq "NULL" || ![$pin is_pwr_gnd]} {
        fail "$corner: supply $name is not a pg pin"
      }
    } elseif {![dict exists $seen $name]} {
      fail "$corner: port $name is missing"
    }
  }

  # arcs
  set roles {}
  set timed {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
    dict set timed [[$arcs to] name] 1
  }
  # An input without load is left open inside the block and needs no arc.
  set open {}
  set bare {}
  foreach pin [signal_pins $cell] {
    set name [get_name $pin]
    if {[dict exists $timed $name] || [get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input" && [get_property $pin capacitance] == 0} {
      lappend open $name
    } else {
      lappend bare $name
      if {![untimed $name]} {
        fail "$corner: port $name has no timing arc"
      }
    }
  }
  puts "$corner: [dict size $seen] ports, arcs [join [lmap {role count} $roles {format {%s %d} $role $count}] {, }]"
  puts "$corner: open inputs [llength $open] ([join $open { }]), untimed ports [llength $bare] ([join $bare { }])"
  return $roles
}

proc write_wrapper {file ports} {
  set buses {}
  foreach name [dict keys $ports] {
    lassign [dict get $ports $name] direction use
    if {$use ne "signal"} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set width [expr {max($index + 1, [dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : 0)}]
      dict set buses $base [list $direction $width]
    } else {
      dict set buses $name [list $direction 0]
    }
  }
  set handle [open $file w]
  puts $handle "module $::env(DESIGN)_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name bus} $buses {
    lassign $bus direction width
    puts $handle [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
  }
  puts $handle "  $::env(DESIGN) u_block ([join [lmap name [dict keys $buses] {format {.%s(%s)} $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
}

if {[catch {
  set table_layers {}
  set ports [read_ports $::env(PIN_FILE)]
  set corners $::env(VIEW_CORNERS)

  # pin order against the RTL top
  set rtl [read_rtl_ports $::env(RTL_TOP)]
  if {[dict size $rtl] == 0} {
    fail "$::env(RTL_TOP): no ports read"
  }
  dict for {name direction} $rtl {
    if {![dict exists $ports $name]} {
      fail "pin order: port $name of the RTL is missing"
    } elseif {[lindex [dict get $ports $name] 0] ne $direction} {
      fail "pin order: $name is [lindex [dict get $ports $name] 0], the RTL has $direction"
    }
  }
  dict for {name port} $ports {
    lassign $port direction use
    if {$use eq "signal" && ![dict exists $rtl $name]} {
      fail "pin order: $name is not a port of the RTL"
    }
  }
  set supplies [dict keys [dict filter $ports script {name port} {expr {[lindex $port 1] ne "signal"}}]]
  puts "pin order: [dict size $rtl] RTL ports, [llength $supplies] supplies ([join $supplies { }])"

  # abstract against the RTL, the DEF and the pin order
  set abstract [read_abstract $::env(LEF_FILE)]
  set pins [dict get $abstract pins]
  dict for {name direction} $rtl {
    if {![dict exists $pins $name]} {
      fail "abstract: port $name of the RTL is missing"
    } elseif {[dict get $pins $name direction] ne $direction} {
      fail "abstract: $name is [dict get $pins $name direction], the RTL has $direction"
    }
  }
  dict for {name pin} $pins {
    if {[dict get $pin use] eq "signal" && ![dict exists $rtl $name]} {
      fail "abstract: $name is not a port of the RTL"
    }
    if {![dict exists $ports $name]} {
      if {[dict get $pin use] ne "signal"} {
        fail "abstract: supply $name is not in the pin order"
      }
      continue
    }
    set use [lindex [dict get $ports $name] 1]
    if {[dict get $pin use] ne $use} {
      fail "abstract: $name is [dict get $pin use], the pin order has $use"
    }
    set layers [lsort -unique [dict get $::table_layers $name]]
    if {[dict get $pin layers] ne $layers} {
      fail "abstract: $name is on [dict get $pin layers], the pin order has $layers"
    }
    if {$use ne "signal" && $layers ne [list $::env(SUPPLY_LAYER)]} {
      fail "abstract: supply $name is on $layers, not on $::env(SUPPLY_LAYER)"
    }
  }
  foreach name $supplies {
    if {![dict exists $pins $name]} {
      fail "abstract: supply $name is missing"
    }
  }
  lassign [read_die $::env(DEF_FILE)] die_x0 die_y0 die_x1 die_y1
  set width [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  lassign [dict get $abstract size] size_x size_y
  if {$size_x eq "" || abs($size_x - $width) > 0.0005 || abs($size_y - $height) > 0.0005} {
    fail "abstract: outline $size_x x $size_y um, the DEF has $width x $height um"
  }
  dict for {name pin} $pins {
    foreach box [dict get $pin boxes] {
      lassign $box layer x0 y0 x1 y1
      if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
        fail "abstract: $name has a shape on $layer outside the outline"
      }
      if {[dict get $pin use] eq "signal" && $x0 > 0 && $y0 > 0 && $x1 < $width && $y1 < $height} {
        fail "abstract: $name has a shape on $layer off the die edge"
      }
    }
  }
  set obstructions [dict get $abstract obstructions]
  foreach layer $::env(SIGNAL_LAYERS) {
    set full 0
    foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
      lassign $box x0 y0 x1 y1
      if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
        set full 1
      }
    }
    if {!$full} {
      fail "abstract: $layer is not obstructed over the whole outline"
    }
  }
  if {[dict exists $obstructions $::env(SUPPLY_LAYER)]} {
    fail "abstract: $::env(SUPPLY_LAYER) is obstructed over the supply pins"
  }
  puts [format "abstract: %.3f x %.3f um as the DEF, %d pins, obstructions on %s" $size_x $size_y \
    [dict size $pins] [join [lsort [dict keys $obstructions]] " "]]

  # each model alone
  define_corners {*}$corners
  set structure {}
  foreach corner $corners file $::env(LIBERTY_FILES) {
    read_liberty -corner $corner $file
    dict set structure $corner [lsort -stride 2 -index 0 [check_library $corner $file $ports]]
  }
  foreach corner [lrange $corners 1 end] {
    if {[dict get $structure $corner] ne [dict get $structure [lindex $corners 0]]} {
      fail "$corner: the arcs differ from those of [lindex $corners 0]"
    }
  }

  # the models in use: every clock at 10 ns, ports at its edge
  write_wrapper $::env(WRAPPER_FILE) $ports
  read_verilog $::env(WRAPPER_FILE)
  link_design $::env(DESIGN)_wrapper
  set period 10.0
  set clocks {}
  foreach pin [signal_pins [get_lib_cells $::env(DESIGN)_[lindex $corners 0]/$::env(DESIGN)]] {
    if {[get_property $pin is_clock]} {
      create_clock -name [get_name $pin] -period $period [get_ports [get_name $pin]]
      lappend clocks [get_name $pin]
    }
  }
  # Ideal clocks would take the model's insertion delay off its arcs.
  set_propagated_clock [all_clocks]
  foreach clock $clocks {
    set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
  set figures {}
  foreach corner $corners {
    foreach delay {max min} {
      foreach end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_property $end endpoint]
        set slack [get_property $end slack]
        if {[get_property $endpoint is_port]} {
          if {$delay eq "max"} {
            set clock [get_name [get_property $end startpoint_clock]]
            set figure [get_property [lindex [get_property $end points] end] arrival]
            set key output
          } else {
            continue
          }
        } else {
          set clock [get_name [get_property $end endpoint_clock]]
          set figure [expr {$delay eq "max" ? $period - $slack : -$slack}]
          set key [expr {$delay eq "max" ? "setup" : "hold"}]
        }
        if {![dict exists $figures $corner $clock $key] || $figure > [dict get $figures $corner $clock $key]} {
          dict set figures $corner $clock $key $figure
        }
      }
    }
    foreach clock $clocks {
      set line "$corner $clock:"
      foreach key {output setup hold} label {clock-to-output setup hold} {
        if {[dict exists $figures $corner $clock $key]} {
          append line [format " %s %.3f ns" $label [dict get $figures $corner $clock $key]]
        }
      }
      puts $line
    }
  }

  # Corners run from slow to fast, and so must every clock's outputs.
  foreach clock $clocks {
    set previous ""
    foreach corner $corners {
      if {![dict exists $figures $corner $clock output]} {
        continue
      }
      set delay [dict get $figures $corner $clock output]
      if {$previous ne "" && $delay >= [lindex $previous 1]} {
        fail [format "%s: clock-to-output %.3f ns at %s is not below %.3f ns at %s" $clock $delay $corner \
          [lindex $previous 1] [lindex $previous 0]]
      }
      set previous [list $corner $delay]
    }
  }
} message]} {
  fail $message
}

if {$failures} {
  puts "FAIL views: $failures problems"
  exit 1
}
puts "PASS views: [llength $::env(LIBERTY_FILES)] timing models read and linked"
exit 0
