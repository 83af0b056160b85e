set flow $::env(HANDOFF_FLOW)
set build $::env(HANDOFF_BUILD)

# The hand-off slice script, run on the final database, must put every lane
# pipeline register back where the flow placed it.
read_db $flow/final.odb
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {gen_lane\[*\].u_lane.*} $name] && [string match SDFH* [[$inst getMaster] getName]]} {
    dict set placed $name [list [$inst getLocation] [$inst getOrient]]
  }
}
unset -nocomplain ::env(SLICES_DB) ::env(SLICES_OUT)
source $build/$::env(VIEWS_CELL)_slices.tcl

set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $placed $name] && [dict get $placed $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set result [open $::env(VIEWS_RESULT) w]
puts $result "slices [dict size $placed] [set fixed] $moved"
close $result
