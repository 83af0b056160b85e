source [file join [file dirname [info script]] .. .. flow config.tcl]
source [file join [file dirname [info script]] .. .. flow handoff libraries.tcl]
set build $::env(HANDOFF_BUILD)
set cell $::env(VIEWS_CELL)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set grade $::env(VIEWS_GRADE)

# DESIGN
# The hand-off netlist, one corner's extraction and the hand-off constraints of
# the mode at one grade, timed as sign-off times the layout: on-chip variation,
# with recovery, removal and clock gating checks.
# The kit's simple-gate libraries carry timing groups on output ports, which the
# timer skips with a warning on every read.
suppress_message STA 1212
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach library [corner_libraries $corner $::env(HANDOFF_WRITE)] {
  read_liberty $library
}
read_verilog $build/$cell.v
link_design $cell
read_spef $build/${cell}_$corner.spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $build/${cell}_${grade}_$mode.sdc

# SLACK
set result [open $::env(VIEWS_RESULT) w]
foreach {side check} {max setup min hold} {
  puts $result [format "%s_slack_%s_%s_ns %.6f" $check $mode $corner [expr {[sta::worst_slack_cmd $side] * 1e9}]]
}
close $result
