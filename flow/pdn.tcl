# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows. M5 and M6 carry the supply between the rows and the
# mesh at a pitch that leaves most M5 and M6 tracks to signals.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 TO M8
# M6 and M8 both run east-west, so narrow M7 straps at a wide pitch join them
# and leave most M7 tracks to signals.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.352 -pitch 10.8 -offset 2.0

# MESH
# M9 straps come in groups of four, one group under each column of bump pads. A
# strap is drawn where both its edges lie inside the core, so a whole pad column
# keeps at least three, and a pad that reaches only 8.4 um over the four-lane
# die's east edge keeps two.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
for {set column 0} {$column * $pad_pitch / 2 < $die_width} {incr column} {
  set net [expr {$column % 2 ? "VSS" : "VDD"}]
  set middle [expr {($column + 0.5) * $pad_pitch / 2}]
  set straps {}
  for {set strap 0} {$strap < 4} {incr strap} {
    set x [expr {$middle + ($strap - 1.5) * $pad_strap_pitch}]
    if {$x - $pad_strap_width / 2 >= $core_x0 && $x + $pad_strap_width / 2 <= $core_x1} {
      lappend straps $x
    }
  }
  if {![llength $straps]} continue

  # pdngen centres a strap on its offset but refuses an offset that lies less than
  # a whole strap width from the far core edge. Each column's straps are therefore
  # given as one set from its west strap, which keeps every offset clear of the
  # east edge.
  add_pdn_stripe -grid core -layer M9 -nets $net -width $pad_strap_width -pitch $pad_strap_pitch \
    -offset [expr {[lindex $straps 0] - $core_x0}] -number_of_straps [llength $straps]
}

# VIAS
# The cut pitches keep the V6, V7 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The register file's supply pins run east-west on M4. Four M5 straps of 0.408 um
# cross each macro, two of each rail, and join the core grid's M6. M5 widths come
# in steps of 0.096 um, so the planned 0.36 um is not drawable. The V4 and V5
# arrays on straps that wide take the same cut pitch as V6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 1.032 -pitch 2.88 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch {0.078 0.078}

pdngen
