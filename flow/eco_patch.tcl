set report_only 1
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_ECO_BASE)/final.odb
set block [ord::get_db_block]

# PATCH FILE
# One line for each spare that is used and for each logic cell whose pin moves:
# the kind, the instance, its cell and PIN=NET for the pins that change.
set patch [open $::env(FLOW_ECO_PATCH)]
set lines {}
foreach line [split [read $patch] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend lines $line
  }
}
close $patch

# CONNECTIONS
# A used spare, its tie nets and every net that gains or loses a pin are kept
# from repair again once the patch is in. The wires of each such net are taken
# up, since a branch to a pin that has moved would short.
set changed [dict create]
set spares {}
foreach line $lines {
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields kind name master
  if {$kind ni {spare rewire}} {
    error "patch: unknown kind '$kind' in '$line'"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "patch: $name is [[$inst getMaster] getName], not $master"
  }
  if {$kind eq "spare"} {
    if {![string match spare_* $name]} {
      error "patch: $name is not a spare"
    }
    lappend spares $inst
  }
  $inst setDoNotTouch 0
  foreach connection [lrange $fields 3 end] {
    if {![regexp {^([^=]+)=(.+)$} $connection -> pin net_name]} {
      error "patch: cannot read '$connection' in '$line'"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: $name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} {
        error "patch: no net $net_name"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      dict set changed [$old getName] $old
      $iterm disconnect
    }
    $iterm connect $net
    dict set changed $net_name $net
  }
}
foreach inst $spares {
  $inst setDoNotTouch 1
}

# Every new net has one driver and some load.
set taken_up 0
dict for {name net} $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_*_tie_* $name])} {
    error "patch: net $name has $drivers drivers and $loads loads"
  }
  if {[$net getWire] ne "NULL"} {
    set taken_up [expr {$taken_up + [[$net getWire] getLength]}]
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch 1
}

set listing [open $build/changed_nets.txt w]
puts $listing [join [lsort [dict keys $changed]] \n]
close $listing
set dbu [$block getDbUnitsPerMicron]
puts "ECO patch: [llength $lines] lines, [llength $spares] spares used, [dict size $changed] nets to route"
puts [format "ECO wire taken up: %.1f um" [expr {double($taken_up) / $dbu}]]

write_db $build/patched.odb
write_def $build/patched.def
