source [file dirname [info script]]/common.tcl

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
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
  report_slack_by_clock
  report_worst_slack -min

  write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN) $::env(LIBERTY_FILE)

  # The model lists the supply ports as plain inputs. They become pg pins at
  # the library's voltage, as in the abstract and the netlist.
  set handle [open $::env(LIBERTY_FILE)]
  set liberty [read $handle]
  close $handle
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
