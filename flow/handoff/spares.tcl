source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. clock_root.tcl]
set flow $::env(HANDOFF_FLOW)
set build $::env(HANDOFF_BUILD)

read_db $flow/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set control_y0 [expr {double([$core yMax]) / $dbu - $control_band_height}]
set lane_height [expr {($control_y0 - $core_y0) / $lane_count}]

# SPARE PATCH
# The spares that a metal-only change connects, with the comment of their patch
# line as their function. Without a patch the list has no use columns.
set patched [dict create]
set with_patch [expr {[info exists ::env(HANDOFF_SPARE_PATCH)] && $::env(HANDOFF_SPARE_PATCH) ne ""}]
if {$with_patch} {
  set patch_file $::env(HANDOFF_SPARE_PATCH)
  set patch [open $patch_file]
  set number 0
  while {[gets $patch line] >= 0} {
    incr number
    set hash [string first "#" $line]
    set function [expr {$hash < 0 ? "" : [string trim [string range $line [expr {$hash + 1}] end]]}]
    set words [regexp -all -inline {\S+} [expr {$hash < 0 ? $line : [string range $line 0 [expr {$hash - 1}]]}]]
    if {![llength $words] || [lindex $words 0] eq "rewire"} continue
    if {[lindex $words 0] ne "spare" || [llength $words] < 4} {
      error "$patch_file:$number: cannot read '[string trim $line]'"
    }
    set name [string map {\\ ""} [lindex $words 1]]
    if {[dict exists $patched $name]} {
      error "$patch_file:$number: spare $name is patched twice"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
      error "$patch_file:$number: spare $name is not in the database"
    }
    set master [[$inst getMaster] getName]
    if {[lindex $words 2] ne $master} {
      error "$patch_file:$number: spare $name is $master in the database, not [lindex $words 2]"
    }
    dict set patched $name $function
  }
  close $patch
}

# SPARE LIST
# Each spare with its cell, its lower-left corner and orientation, its band, the
# clock port of a flop, the nets that its inputs read (the group's tie nets, or
# the clock leaf of a flop), and its use in the patch.
set list [open $build/flagfish_amo_spares.csv w]
puts $list "instance,cell,x_um,y_um,orientation,band,clock,inputs[expr {$with_patch ? ",use,function" : ""}]"
set used 0
set count 0
set clocked [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set y_um [expr {double($y) / $dbu}]
  set band [expr {$y_um >= $control_y0 - 1e-6 ? "control" : "lane [expr {int(($y_um - $core_y0 + 1e-6) / $lane_height)}]"}]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    if {$net ni $inputs} {
      lappend inputs $net
    }
  }
  set master [[$inst getMaster] getName]
  set clock ""
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set clock [clock_root [$clock_pin getNet]]
    dict incr clocked $clock
  }
  set use free
  set function ""
  if {[dict exists $patched [$inst getName]]} {
    set function [dict get $patched [$inst getName]]
    set use used
    incr used
  }
  if {[regexp {[,"]} $function]} {
    set function "\"[string map {\" \"\"} $function]\""
  }
  set line [format "%s,%s,%.3f,%.3f,%s,%s,%s,%s" [$inst getName] $master \
    [expr {double($x) / $dbu}] $y_um [$inst getOrient] $band $clock [join $inputs " "]]
  if {$with_patch} {
    append line ",$use,$function"
  }
  puts $list $line
  incr count
}
close $list
set flops [join [lmap {clock flops} $clocked {format "%d on %s" $flops $clock}] ", "]
puts "Spare list: $count cells, flops $flops[expr {$with_patch ? ", $used used" : ""}]"
if {!$count} {
  error "no spares in the final database"
}
if {![dict exists $clocked apb_clk] || ![dict exists $clocked core_clk]} {
  error "spare flops on [join [dict keys $clocked] { and }] alone"
}
