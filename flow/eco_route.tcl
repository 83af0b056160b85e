set report_only 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_config.tcl]
read_def $build/patched.def
set block [ord::get_db_block]

# HELD WIRES
# The router takes up and moves the wires of nets next to the ones that it routes,
# clock trunks included, whatever their wire type. So this session, which only
# routes, turns every other net into a special net with its shapes as special
# wires, which the router leaves as they are. Only the new wiring of the changed
# nets is taken from here into the patched layout.
set listing [open $build/changed_nets.txt]
set changed [split [string trim [read $listing]] \n]
close $listing
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "ECO route: $held nets held with $shapes shapes, [llength $changed] nets to route"

# ROUTE
# The changed nets stay on the layers that the patch may change.
set_routing_layers -signal $eco_route_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route_congestion.rpt
lassign [split $eco_route_layers -] bottom top
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer [expr {$bottom eq "M1" ? "M2" : $bottom}] \
  -top_routing_layer $top -verbose 1
set markers [open $build/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $markers]]
close $markers
puts "Router violations: $violations"

write_def $build/routes.def
