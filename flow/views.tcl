source [file dirname [info script]]/common.tcl

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# layout views: abstract, netlist and pin order
if {$::env(STEP) eq "layout"} {
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]

  # Routing and grid cover the whole strip, so each layer in use is
  # obstructed over the full die.
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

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
  foreach layer {met1 met2 met3 met4 met5} {
    if {$layer ni $obstructed} {
      utl::error FLW 703 "the abstract has no obstruction on $layer"
    }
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

  # pin order
  # A supply strap is listed once at each edge it reaches.
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set found 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMax] == [$die yMax]} {
          lappend rows [list north $x $name $layer $x [$die yMax] [$box getDX]]
          incr found
        }
        if {[$box xMax] == [$die xMax]} {
          lappend rows [list east [expr {-$y}] $name $layer [$die xMax] $y [$box getDY]]
          incr found
        }
        if {[$box yMin] == [$die yMin]} {
          lappend rows [list south $x $name $layer $x [$die yMin] [$box getDX]]
          incr found
        }
        if {[$box xMin] == [$die xMin]} {
          lappend rows [list west [expr {-$y}] $name $layer [$die xMin] $y [$box getDY]]
          incr found
        }
      }
    }
    if {$found == 0} {
      utl::error FLW 704 "port $name has no pin on the die edge"
    }
  }
  set table [open $::env(PIN_FILE) w]
  puts $table [join {port direction use side layer x_um y_um width_um} "\t"]
  set ports {}
  foreach side {north east south west} {
    set listed {}
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
      lassign $row side key name layer x y width
      if {[dict exists $listed $name,$layer,$x,$y]} {
        continue
      }
      dict set listed $name,$layer,$x,$y 1
      dict set ports $name 1
      set bterm [$block findBTerm $name]
      set direction [string tolower [$bterm getIoType]]
      set use [string tolower [$bterm getSigType]]
      puts $table [join [list $name $direction $use $side $layer [microns $x] [microns $y] [microns $width]] "\t"]
    }
    puts "pins: $side [dict size $listed]"
  }
  close $table
  puts "pins: [dict size $ports] ports of [llength [$block getBTerms]]"
}

# timing views at one corner: parasitics and timing model
if {$::env(STEP) eq "timing"} {
  foreach liberty $::env(CORNER_LIB_FILES) {
    read_liberty $liberty
  }
  read_db $::env(INPUT_DB)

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
