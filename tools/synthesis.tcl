source flow/config.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# The first file sets the units (ps, fF). The register file's view is in ns and pF,
# so it comes last in the list.
read_liberty {*}$slow_libraries

# CELLS
set_dont_use $dont_use_cells

# DESIGN
# A level's design file may give defines (FLAGFISH_LANES for the four-lane block).
set defines {}
if {[info exists ::env(FLOW_DEFINES)]} {
  foreach define $::env(FLOW_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top flagfish_amo {*}$defines {*}$::env(FLOW_RTL)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A run for the unit counts keeps the named units as modules. Its netlist only
# sizes the floorplan's bands and is not laid out.
if {[info exists ::env(FLOW_UNIT_COUNTS)]} {
  set_keep_hierarchy $::env(FLOW_UNIT_COUNTS)
} else {
  set_keep_hierarchy -all -across
}
link_design flagfish_amo
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_L"]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# SYNTHESIS
file delete -force $build/synth_stages
synthesize -stages $build/synth_stages
report_results
report_checks -path_count 20 > $build/synth_paths.rpt
report_cell_usage -flat > $build/synth_cells.rpt
report_cell_usage > $build/synth_units.rpt
write_register_record $build/synth_registers.tsv
write_netlist -flat -paths $build/synth.v
