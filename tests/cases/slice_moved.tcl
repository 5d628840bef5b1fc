read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# lane slice 2 shifted into the band above bank 5
set from [[[$block findInst {g_slice\[2\].u_bank/u_sram/u_macro}] getBBox] xMin]
set to [[[$block findInst {g_slice\[5\].u_bank/u_sram/u_macro}] getBBox] xMin]
set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^g_slice\\\[2\\\]\.u_(align|fifo|queue)/} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $to - $from}] $y
    incr moved
  }
}
puts "moved $moved instances of slice 2"

write_db $::env(OUTPUT_DB)
