# DECAP REPORT
# Decap cells by master with their area and, where the capacitance of each cell
# is loaded, their capacitance between the rails.
proc report_decap {report} {
  global decap_capacitance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DECAP* $master]} {
      dict incr counts $master
    }
  }
  set file [open $report w]
  set total_count 0
  set total_area 0.0
  set total_capacitance 0.0
  foreach master [lsort [dict keys $counts]] {
    set count [dict get $counts $master]
    set cell [[ord::get_db] findMaster $master]
    set area [expr {$count * double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
    set line [format "%-22s %6d %9.1f um2" $master $count $area]
    if {[info exists decap_capacitance]} {
      set capacitance [expr {$count * [dict get $decap_capacitance $master]}]
      set total_capacitance [expr {$total_capacitance + $capacitance}]
      append line [format " %9.1f pF" [expr {$capacitance / 1000}]]
    }
    puts $file $line
    incr total_count $count
    set total_area [expr {$total_area + $area}]
  }
  set line [format "Decap: %d cells, %.1f um2" $total_count $total_area]
  if {[info exists decap_capacitance]} {
    append line [format ", %.1f pF between VDD and VSS" [expr {$total_capacitance / 1000}]]
  }
  puts $file $line
  close $file
  puts $line
}
