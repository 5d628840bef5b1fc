source [file dirname [info script]]/common.tcl

define_corners slow fast
foreach corner {slow fast} {
  foreach liberty $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(INPUT_DB)
set_parasitic_rc {slow fast}
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# Verilog keeps nets and instances in one name space: a net that shares its
# name with an instance is renamed, or the written netlist does not read
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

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
write_verilog -remove_cells $physical [file rootname $::env(OUTPUT_DB)].v

# Parasitics with the kit's max rules for the slow corner and its min rules
# for the fast one, with the kit's via resistance from set_parasitic_rc, as
# sign-off extracts them.
set output [file rootname $::env(OUTPUT_DB)]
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
