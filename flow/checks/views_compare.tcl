foreach liberty $::env(CORNER_LIB_FILES) {
  read_liberty $liberty
}

set handle [open $::env(SDC_FILE)]
set constraints [split [read $handle] "\n"]
close $handle
set clock_lines [lsearch -all -inline -regexp $constraints {^(set core_period|create_clock) }]

if {$::env(VIEW) eq "block"} {
  read_verilog $::env(NETLIST_FILE)
  link_design $::env(DESIGN)

  # Port delays, loads, uncertainties and the delay bounds are left out, so
  # that every port is timed from the clock edge at its pin, as in the model.
  # Clocks, case analysis, false paths and the derates stay.
  set left_out {^\s*(set_input_delay|set_output_delay|set_clock_uncertainty|set_load|set_max_delay|source)\M|at_mean_arrival}
  set kept [lsearch -all -inline -not -regexp $constraints $left_out]
  set trimmed [file rootname $::env(FIGURE_FILE)].sdc
  set handle [open $trimmed w]
  puts $handle [join $kept "\n"]
  close $handle
  set ::clock_tree_built 1
  read_sdc $trimmed
} else {
  read_liberty $::env(LIBERTY_FILE)

  # model in a wrapper with the block's ports
  set cell [get_lib_cells $::env(DESIGN)_$::env(CORNER)/$::env(DESIGN)]
  set buses {}
  foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
    set direction [get_property $pin direction]
    if {[$pin is_bus] || $direction ni {input output}} {
      continue
    }
    set name [get_name $pin]
    set width 0
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> name index]} {
      set width [expr {$index + 1}]
    }
    if {![dict exists $buses $name] || [lindex [dict get $buses $name] 1] < $width} {
      dict set buses $name [list $direction $width]
    }
  }
  set wrapper [file rootname $::env(FIGURE_FILE)].v
  set handle [open $wrapper w]
  puts $handle "module $::env(DESIGN)_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name bus} $buses {
    lassign $bus direction width
    puts $handle [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
  }
  puts $handle "  $::env(DESIGN) u_block ([join [lmap name [dict keys $buses] {format {.%s(%s)} $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design $::env(DESIGN)_wrapper
  foreach line $clock_lines {
    eval $line
  }
}

# every port at the edge of every clock, each clock alone
set_propagated_clock [all_clocks]
set groups {}
foreach clock [all_clocks] {
  lappend groups -group [get_name $clock]
}
set_clock_groups -asynchronous {*}$groups
set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
if {$::env(VIEW) eq "block"} {
  read_spef $::env(SPEF_FILE)
}

set figures {}
foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  foreach transition {rise fall} {
    foreach delay {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1]
      }
      foreach end $ends {
        set clock [get_property $end endpoint_clock]
        if {[get_property $end startpoint_clock] ne $clock} {
          puts "Error: $name: a path from another clock is timed"
          exit 1
        }
        if {$direction eq "input"} {
          set slack [get_property $end slack]
          if {$delay eq "max"} {
            set kind setup
            set value [expr {[get_property $clock period] - $slack}]
          } else {
            set kind hold
            set value [expr {-$slack}]
          }
        } else {
          set kind [expr {$delay eq "max" ? "output_max" : "output_min"}]
          set value [get_property [lindex [get_property $end points] end] arrival]
        }
        set key [list $name [get_name $clock] $kind $transition]
        # the earliest output, and otherwise the latest
        set sign [expr {$kind eq "output_min" ? -1 : 1}]
        if {![dict exists $figures $key] || $sign * $value > $sign * [dict get $figures $key]} {
          dict set figures $key $value
        }
      }
    }
  }
}

set handle [open $::env(FIGURE_FILE) w]
puts $handle [join {port clock kind transition ns} "\t"]
dict for {key value} $figures {
  puts $handle [join [concat $key [format %.4f $value]] "\t"]
}
close $handle
puts "$::env(VIEW) $::env(CORNER): [dict size $figures] figures"
