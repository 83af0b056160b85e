source [file join [file dirname [info script]] config.tcl]

# LAYOUT PICTURE
# Supply wiring, tracks and rows are hidden so that cells, macros and pins read at
# a small size.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)
save_image -resolution 0.22 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  $::env(FLOW_PICTURE)
