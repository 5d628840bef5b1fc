source [file dirname [info script]]/common.tcl
open_stage

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

tapcell -tapcell_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(MET4_STRAP_WIDTH) \
  -pitch $::env(MET4_STRAP_PITCH) -offset [expr {$::env(MET4_STRAP_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(MET5_STRAP_WIDTH) \
  -pitch $::env(MET5_STRAP_PITCH) -offset [expr {$::env(MET5_STRAP_PITCH) / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The met5 straps of the core grid run on over the banks; this grid only
# drops vias from them onto each SRAM's met4 rings.
define_pdn_grid -name banks -macro -cells $::env(SRAM_CELL) -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$::env(MACRO_HALO) - 1}]] -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}

pdngen
check_supplies

# feed points, the west and east ends of each met5 strap
set sources [open $::env(FEED_POINTS) w]
foreach net {VPWR VGND} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      lappend points [format {["met5", %.3f, %.3f]} [expr {double([$box xMin]) / $dbu + 1.0}] $y]
      lappend points [format {["met5", %.3f, %.3f]} [expr {double([$box xMax]) / $dbu - 1.0}] $y]
    }
  }
  puts "$net: [expr {[llength $points] / 2}] met5 straps fed at both ends"
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

write_db $::env(OUTPUT_DB)
