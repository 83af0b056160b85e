source flow/config.tcl
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]

# VSS PAD COLUMN CUT BY THE EAST EDGE
set middle [lindex [dict get $pad_first VSS] 0]
while {$middle + $pad_size / 2 <= $die_x1} {
  set middle [expr {$middle + $pad_pitch}]
}
if {$middle - $pad_size / 2 >= $die_x1} {
  error "no VSS pad column reaches over the east edge at [format %.3f $die_x1] um"
}

# NO M9 STRAPS UNDER IT
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
    if {abs(double([$wire xMin] + [$wire xMax]) / 2 / $dbu - $middle) < $pad_size / 2} {
      odb::dbSBox_destroy $wire
      incr removed
    }
  }
}
if {!$removed} {
  error "no VSS M9 straps under the pads at [format %.1f $middle] um"
}
puts "fault: $removed VSS M9 straps removed under the pads at [format %.1f $middle] um, which the east edge cuts"

write_db $::env(FAULT_DB)
