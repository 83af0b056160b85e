source [file join [file dirname [info script]] .. config.tcl]
set flow $::env(HANDOFF_FLOW)
set build $::env(HANDOFF_BUILD)

read_db $flow/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set control_y0 [expr {double([$core yMax]) / $dbu - $control_band_height}]
set lane_height [expr {($control_y0 - $core_y0) / $lane_count}]

# SPARE LIST
# Each spare with its cell, its lower-left corner and orientation, its band, and
# the net that its inputs read: the group's tie nets, or the clock leaf of a flop.
set list [open $build/flagfish_amo_spares.csv w]
puts $list "instance,cell,x_um,y_um,orientation,band,inputs"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set y_um [expr {double($y) / $dbu}]
  set band [expr {$y_um >= $control_y0 - 1e-6 ? "control" : "lane [expr {int(($y_um - $core_y0 + 1e-6) / $lane_height)}]"}]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    if {$net ni $inputs} {
      lappend inputs $net
    }
  }
  puts $list [format "%s,%s,%.3f,%.3f,%s,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] $y_um [$inst getOrient] $band [join $inputs " "]]
  incr count
}
close $list
puts "Spare list: $count cells"
if {!$count} {
  error "no spares in the final database"
}
