source [file dirname [info script]]/common.tcl

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Setup and hold at each input as the model writer counts them (data delay
# from the pin, less the capture clock's latency, plus the register's own
# check), and the arrival at each output, per clock and transition.
proc port_timing {} {
  set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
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
          set ends [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 1000 \
            -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count 1 \
            -endpoint_path_count 1]
        }
        foreach end $ends {
          if {$direction eq "output"} {
            set clock [get_name [get_property $end startpoint_clock]]
            set kind output_$delay
            set value [get_property [lindex [get_property $end points] end] arrival]
          } else {
            # The reset ports' bounds reach plain gates too, which have no clock.
            set edge [$end target_clk_edge]
            if {$edge eq "NULL"} {
              continue
            }
            set clock [get_name [$edge clock]]
            set start [get_property [lindex [get_property $end points] 0] arrival]
            set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
            set latency [sta::time_sta_ui [$end target_clk_delay]]
            set check [sta::time_sta_ui [$end margin]]
            if {$delay eq "max"} {
              set kind setup
              set value [expr {$data - $latency + $check}]
            } else {
              set kind hold
              set value [expr {$latency - $data + $check}]
            }
          }
          set key [list $name $clock $kind $transition]
          set sign [expr {$kind eq "output_min" ? -1 : 1}]
          if {![dict exists $figures $key] || $sign * $value > $sign * [dict get $figures $key]} {
            dict set figures $key $value
          }
        }
      }
    }
  }
  return $figures
}

proc port_figure {figures pin clock kind transition} {
  set key [list $pin $clock $kind $transition]
  if {![dict exists $figures $key]} {
    utl::error FLW 714 "the block has no $kind timing at $pin ($clock, $transition) for the arc of the model"
  }
  return [dict get $figures $key]
}

proc moved_table {lines shift scale} {
  lmap line $lines {
    if {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
      set numbers [lmap value [split $numbers ,] {format %.5f [expr {$value * $scale + $shift}]}]
      set line $head[join $numbers ,]$tail
    } elseif {[string match "*values(*" $line]} {
      utl::error FLW 715 "table values not understood: [string trim $line]"
    }
    set line
  }
}

# One timing group of the model, moved to the block's derated timing. The
# early clock-to-output goes into groups of its own, marked min_delay_flag,
# one per transition, because OpenSTA keeps only the first of two groups
# that differ in their tables alone.
proc derated_groups {pin lines} {
  set text [join $lines "\n"]
  if {[string match {*timing_type : *_clock_tree_path;*} $text]} {
    return $lines
  }
  if {![regexp {related_pin : "([^"]+)";} $text -> clock_port] || ![regexp {timing_type : (\w+);} $text -> type]} {
    utl::error FLW 716 "timing group of $pin not understood"
  }
  set clock [dict get $::clock_of $clock_port]
  set head {}
  set tables {}
  set table ""
  foreach line [lrange $lines 0 end-1] {
    if {[regexp {^        (\w+)\(.*\{$} $line -> table]} {
      dict set tables $table [list $line]
    } elseif {$table eq ""} {
      lappend head $line
    } else {
      dict lappend tables $table $line
    }
  }
  set tail [lindex $lines end]

  if {[regexp {^(setup|hold)_(rising|falling)$} $type -> kind]} {
    set moved $head
    dict for {table table_lines} $tables {
      if {![regexp {^(rise|fall)_constraint$} $table -> transition]} {
        utl::error FLW 717 "unexpected table $table in the $type arc of $pin"
      }
      set shift [expr {[port_figure $::derated $pin $clock $kind $transition] \
        - [port_figure $::plain $pin $clock $kind $transition]}]
      lappend moved {*}[moved_table $table_lines $shift 1.0]
    }
    return [concat $moved [list $tail]]
  }

  if {![regexp {^(rising|falling)_edge$} $type]} {
    utl::error FLW 718 "unexpected arc $type at $pin"
  }
  set late $head
  set early {}
  dict for {table table_lines} $tables {
    if {[regexp {^cell_(rise|fall)$} $table -> transition]} {
      set base [port_figure $::plain $pin $clock output_max $transition]
      lappend late {*}[moved_table $table_lines 0.0 \
        [expr {[port_figure $::derated $pin $clock output_max $transition] / $base}]]
      lappend early {*}$head {        min_delay_flag : true;}
      lappend early {*}[moved_table $table_lines 0.0 \
        [expr {[port_figure $::derated $pin $clock output_min $transition] / $base}]]
      lappend early {*}[dict get $tables ${transition}_transition] $tail
    } elseif {[regexp {^(rise|fall)_transition$} $table]} {
      lappend late {*}$table_lines
    } else {
      utl::error FLW 717 "unexpected table $table in the $type arc of $pin"
    }
  }
  return [concat $late [list $tail] $early]
}

# layout views: abstract and netlist
if {$::env(STEP) eq "layout"} {
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]

  # Routing and grid cover the whole strip, so each layer in use is
  # obstructed over the full die. The met5 obstruction is then taken out
  # again: met5 holds only the supply straps, which are pins, and the
  # chip may route between them.
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
  set handle [open $::env(LEF_FILE)]
  set abstract_text [read $handle]
  close $handle
  if {[regsub {(\n  OBS\n(?:[^\n]*\n)*?)    LAYER met5 ;\n(?:     RECT[^\n]*\n)+} $abstract_text {\1} abstract_text] != 1} {
    utl::error FLW 705 "the abstract has no met5 obstruction to take out"
  }
  set handle [open $::env(LEF_FILE) w]
  puts -nonewline $handle $abstract_text
  close $handle

  # abstract read back
  read_lef -library $::env(LEF_FILE)
  set abstract [[ord::get_db] findMaster $::env(DESIGN)]
  if {$abstract eq "NULL"} {
    utl::error FLW 701 "the abstract has no macro $::env(DESIGN)"
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    set mterm [$abstract findMTerm [$bterm getName]]
    if {$mterm eq "NULL" || [llength [$mterm getMPins]] == 0} {
      lappend missing [$bterm getName]
    }
  }
  if {$missing ne ""} {
    utl::error FLW 702 "ports without a pin in the abstract: $missing"
  }
  set obstructed {}
  foreach box [$abstract getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
  }
  set obstructed [lsort -unique $obstructed]
  foreach layer {met1 met2 met3 met4} {
    if {$layer ni $obstructed} {
      utl::error FLW 703 "the abstract has no obstruction on $layer"
    }
  }
  if {"met5" in $obstructed} {
    utl::error FLW 706 "the abstract obstructs met5 over the supply pins"
  }
  puts [format "abstract: %s %s x %s um, %d pins, obstructions on %s" [$abstract getName] \
    [microns [$abstract getWidth]] [microns [$abstract getHeight]] [llength [$abstract getMTerms]] \
    [join $obstructed " "]]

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
  write_verilog -remove_cells $physical $::env(NETLIST_FILE)
}

# timing views at one corner: parasitics and timing model
if {$::env(STEP) eq "timing"} {
  foreach liberty $::env(CORNER_LIB_FILES) {
    read_liberty $liberty
  }
  read_db $::env(INPUT_DB)
  set_parasitic_rc

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_FILE)

  # The view SDC has no driving cells: write_timing_model would count the
  # clock port's driver into every arc of the model.
  set ::clock_tree_built 1
  read_constraints
  read_spef $::env(SPEF_FILE)

  # write_timing_model sets the constraints' derates aside, like the port
  # delays and loads, and writes the late clock-to-output alone. It takes the
  # outputs' arrivals from the last timing update, so it runs ahead of the
  # reports. Written after a derated report in run r11, its clock-to-output
  # came out up to 0.08 ns late.
  write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN) $::env(LIBERTY_FILE)
  report_slack_by_clock
  report_worst_slack -min

  # the block's own port timing without port loads, with the constraints'
  # derates and without (each search from a port warns again about the
  # asynchronous clock pairs)
  suppress_message STA 1010
  set_load 0 [all_outputs]
  set derated [port_timing]
  unset_timing_derate
  set plain [port_timing]
  set clock_of {}
  foreach clock [all_clocks] {
    dict set clock_of [get_name [get_property $clock sources]] [get_name $clock]
  }

  # Each arc of the model is moved by the derates' share of the block's
  # timing. Setup and hold take the difference. The clock-to-output tables
  # are scaled by the ratio instead, so that the driver's delay into the
  # chip's load is derated as well.
  set handle [open $::env(LIBERTY_FILE)]
  set lines [split [read $handle] "\n"]
  close $handle
  set derated_lines {}
  set group {}
  foreach line $lines {
    regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
    if {$line eq "      timing() \{"} {
      set group [list $line]
    } elseif {$group ne ""} {
      lappend group $line
      if {$line eq "      \}"} {
        lappend derated_lines {*}[derated_groups $pin $group]
        set group {}
      }
    } else {
      lappend derated_lines $line
    }
  }
  if {![regsub {^(library \([^\n]*\{\n)} [join $derated_lines "\n"] "\\1  define (min_delay_flag, timing, boolean);\n" \
      liberty]} {
    utl::error FLW 719 "the model has no library header"
  }

  # The model lists the supply ports as plain inputs. They become pg pins at
  # the library's voltage, as in the abstract and the netlist.
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $liberty -> voltage]} {
    utl::error FLW 711 "the model has no nominal voltage"
  }
  set voltages {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {$type eq "POWER"} {
      set level $voltage
      set pg_type primary_power
    } else {
      set level 0.00
      set pg_type primary_ground
    }
    set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
    if {[regsub "pin\\(\"$name\"\\) \\{\[^{}\]*\\}" $liberty $pg_pin liberty] != 1} {
      utl::error FLW 712 "the model has no plain pin $name"
    }
    append voltages "  voltage_map ($name, $level);\n"
  }
  regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $liberty "\\1$voltages" liberty
  set handle [open $::env(LIBERTY_FILE) w]
  puts -nonewline $handle $liberty
  close $handle
}
