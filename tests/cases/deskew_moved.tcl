read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# deskew shifted into the south band under bank 2
set bank [[$block findInst {g_slice\[2\].u_bank/u_sram/u_macro}] getBBox]
set moved 0
foreach inst [$block getInsts] {
  if {[string match u_deskew/* [$inst getName]]} {
    $inst setLocation [expr {[$bank xMin] + 100000}] [expr {[$bank yMin] - 100000}]
    incr moved
  }
}
puts "moved $moved instances of the deskew"

write_db $::env(OUTPUT_DB)
