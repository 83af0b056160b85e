source flow/config.tcl
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NO M9 STRAPS UNDER THE FIRST VDD PAD COLUMN
set middle [expr {[lindex [dict get $pad_first VDD] 0] * $dbu}]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
    if {abs(([$wire xMin] + [$wire xMax]) / 2 - $middle) < $pad_size * $dbu / 2} {
      odb::dbSBox_destroy $wire
      incr removed
    }
  }
}
puts "fault: $removed VDD M9 straps removed under the pad column at [lindex [dict get $pad_first VDD] 0] um"

write_db $::env(FAULT_DB)
