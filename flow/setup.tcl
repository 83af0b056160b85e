source [file join [file dirname [info script]] config.tcl]
set build $::env(FLOW_BUILD)

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
# A stage that repairs hold sets corners to {slow fast} before it sources this file.
# The register file has one view, which serves both corners.
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [set ${corner}_libraries] {
      read_liberty -corner $corner $library
    }
  }
} else {
  foreach library [set ${corners}_libraries] {
    if {[info exists ::env(FLOW_LIBERTY_COPIES)] && [string match *_SEQ_* $library]} {
      set library $::env(FLOW_LIBERTY_COPIES)/[file tail $library]
    }
    read_liberty $library
  }
}
# A session that only reports changes no cell, and its timer takes the barred
# cells only once a design is linked.
if {![info exists report_only]} {
  set_dont_use $dont_use_cells
}

# CONSTRAINTS
# A query in the constraints that finds nothing stops the stage, since a
# constraint that matches nothing leaves its paths as they were.
proc read_constraints {file {mode ""}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unchecked_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc {*}[expr {$mode eq "" ? "" : [list -mode $mode]}] $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# MODES
# Stages after the clock tree time scan shift beside the functional mode, so
# that hold repair also covers the scan inputs, whose case analysis takes them
# out of the functional mode. Commands go back to the functional mode.
proc read_modes {} {
  global slow_libraries fast_libraries
  read_constraints $::env(FLOW_SDC) func
  read_constraints $::env(FLOW_SHIFT_SDC) shift
  if {"shift_slow" ni [lmap scene [sta::scenes] {$scene name}]} {
    define_scene shift_slow -mode shift -liberty $slow_libraries
    define_scene shift_fast -mode shift -liberty $fast_libraries
  }
  set_mode func
}
