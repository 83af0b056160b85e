set report_only 1
source [file join [file dirname [info script]] setup.tcl]
read_def $build/spliced.def
set block [ord::get_db_block]

# CHECKS
# The new wires against every held one, by the router's rule check and by the
# antenna and connection checks.
drt::check_drc -output_file $build/final_drc.rpt
set markers [open $build/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $markers]]
close $markers
puts "Router violations: $violations"
set antennas [check_antennas -report_file $build/final_antennas.rpt]
puts "Antenna violations: $antennas"
set opens [check_wiring]
puts "Wiring faults: $opens"

# The patched nets keep the dont_touch of the spares that they join.
set listing [open $build/changed_nets.txt]
set laid 0
foreach name [split [string trim [read $listing]] \n] {
  set net [$block findNet $name]
  $net setDoNotTouch 1
  set laid [expr {$laid + [[$net getWire] getLength]}]
}
close $listing
puts [format "ECO wire laid: %.1f um" [expr {double($laid) / [$block getDbUnitsPerMicron]}]]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $build/final.v
