# BAND REGIONS
# The control band holds the units that serve the whole entry: the CAM and entry
# states, stage control, write-back, the registers and the reset synchronizers.
# Synthesis names every cell after its unit, so the region takes whole units.
# Lane registers are fixed by the slice script instead.
set control_region [odb::dbRegion_create $block control_band]
odb::dbBox_create $control_region [expr {round($core_x0 * $dbu)}] [expr {round($control_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
set control_group [odb::dbGroup_create $control_region control_band]
set members 0
source [file join [file dirname [info script]] lane_edge.tcl]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  if {$unit in $control_units && ![lane_edge_moved $inst]} {
    $control_group addInst $inst
    incr members
  }
}
puts "Regions: $members cells in the control band"
lane_edge_floorplan $control_group
