source flow/config.tcl
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LANE 3'S SLICE CELLS INTO ITS LANE EDGE REGION
# The movable cells of the 8 um west of lane 3's lane edge region are pressed into
# the region, each keeping its row and its order along it, so the region holds
# about the cells of twice its width.
set group [$block findGroup lane_edge_3]
if {$group eq "NULL"} {
  error "no lane edge region for lane 3"
}
set box [lindex [[$group getRegion] getBoundaries] 0]
set strip [expr {round(8 * $dbu)}]
set x0 [expr {[$box xMin] - $strip}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  if {$x < $x0 || $x >= [$box xMin] || $y < [$box yMin] || $y >= [$box yMax]} continue
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[$box xMin] + ($x - $x0) * ([$box dx] - $width) / $strip}] $y
  incr moved
}
puts "fault: $moved cells of lane 3 moved into its lane edge region"

write_db $::env(FAULT_DB)
