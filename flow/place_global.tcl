source [file join [file dirname [info script]] setup.tcl]
read_db $build/floorplan.odb
read_constraints $::env(FLOW_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] supplies.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

source [file join [file dirname [info script]] scan_stitch.tcl]

# The chains add short wires only, so one incremental pass settles them.
global_placement -incremental -density $place_density

source [file join [file dirname [info script]] checks.tcl]

write_db $build/place_global.odb
write_def $build/place_global.def
write_verilog $build/place_global.v
