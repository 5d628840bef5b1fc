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
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name direction use
    dict set ports $name [list $direction $use]
  }
  close $handle
  return $ports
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

  # ports against the layout
  set seen {}
  foreach pin [signal_pins $cell] {
    set name [get_name $pin]
    dict set seen $name 1
    if {![dict exists $ports $name]} {
      fail "$corner: $name is not a port of the layout"
      continue
    }
    lassign [dict get $ports $name] direction use
    if {$use ne "signal"} {
      fail "$corner: supply $name is not a pg pin"
    } elseif {[get_property $pin direction] ne $direction} {
      fail "$corner: $name is [get_property $pin direction], the layout has $direction"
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
  set ports [read_ports $::env(PIN_FILE)]
  set corners $::env(VIEW_CORNERS)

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
