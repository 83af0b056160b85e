source [file join [file dirname [info script]] .. .. flow config.tcl]
source [file join [file dirname [info script]] .. .. flow handoff libraries.tcl]
set build $::env(HANDOFF_BUILD)
set cell $::env(VIEWS_CELL)
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set work $::env(VIEWS_WORK)
set grade $::env(VIEWS_GRADE)

# PROBE CONSTRAINTS
# The model's constraints at this grade, which have no port drivers, with every
# port budget counted from the clock port, since the model has no reference
# register. A driver would see the model's pin as one lumped load where the netlist shields
# it behind the wire, and long input wires then read up to 12 ps apart, which is
# the driver's error and not the model's. Both sides read the same file.
set channel [open $::env(HANDOFF_WRITE)/work/model_${grade}_func.sdc]
set constraints [read $channel]
close $channel
if {[regexp -line {^set_driving_cell } $constraints]} {
  error "model_${grade}_func.sdc sets a port driver"
}
set references [regsub -all { -reference_pin \[get_pins (\{[^\}]*\}|\S+)\]} $constraints {} constraints]
if {!$references} {
  error "model_${grade}_func.sdc has no port budget with a reference register"
}
set probe $work/probe_$corner.sdc
set channel [open $probe w]
puts $channel $constraints
close $channel

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach library [corner_libraries $corner $::env(HANDOFF_WRITE)] {
  read_liberty $library
}
if {$side eq "netlist"} {
  read_verilog $build/$cell.v
  link_design $cell
  read_spef $build/${cell}_$corner.spef

  # The model's side instantiates the model in a wrapper with the same ports.
  set widths {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict set widths $base [list $direction [expr {[dict exists $widths $base] ? max($bit, [lindex [dict get $widths $base] 1]) : $bit}]]
    } elseif {$direction in {input output}} {
      dict set widths $name [list $direction -1]
    }
  }
  set channel [open $work/model_top.v w]
  puts $channel "module flagfish_amo_model_top ([join [dict keys $widths] {, }]);"
  dict for {name shape} $widths {
    lassign $shape direction top
    puts $channel [expr {$top < 0 ? "  $direction $name;" : "  $direction \[$top:0\] $name;"}]
  }
  puts $channel "  $cell u_block ([join [lmap name [dict keys $widths] {format .%s(%s) $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
} else {
  read_lef $build/$cell.lef
  read_liberty $build/${cell}_$corner.lib
  read_verilog $work/model_top.v
  link_design flagfish_amo_model_top
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $probe

# PORT SLACKS
set result [open $::env(VIEWS_RESULT) w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  puts $result [format "port %s %s %s %s" [get_full_name $port] $direction [get_property $port slack_max] [get_property $port slack_min]]
}
close $result
