set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# The first file sets the units (ps, fF). The register file's view is in ns and pF,
# so it is read last.
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_*_SS_nldm_220122 AO_*_SS_nldm_211120 OA_*_SS_nldm_211120 SIMPLE_*_SS_nldm_211120} {
    lappend libraries $platform/asap7sc7p5t_[string map [list * $vt] $group].lib.gz
  }
}
lappend libraries $platform/fakeregfile_32x46.lib
read_liberty {*}$libraries

# CELLS
# Flops are limited to those with a scan twin of the same output (DFFHQN to SDFH),
# since scan is swapped in after the floorplan. The kit's small and fractional
# drive strengths are left out against pin congestion.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
  TAPCELL* FILLER* DECAP*
}

# DESIGN
read_rtl -top flagfish_amo {*}$::env(FLOW_RTL)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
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
write_register_record $build/synth_registers.tsv
write_netlist $build/synth.v
