source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set flow $::env(HANDOFF_FLOW)
set build $::env(HANDOFF_BUILD)
set mode $::env(HANDOFF_MODE)
set grade $::env(HANDOFF_GRADE)
set source_sdc [file normalize $::env(HANDOFF_SDC)]
set root [file normalize [file join [file dirname [info script]] .. ..]]

# DESIGN
# All three corners are loaded, so that each clock's reference register is the
# one nearest the mean arrival at every corner.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach library [corner_libraries $corner $build] {
    read_liberty -corner $corner $library
  }
}
read_db $flow/final.odb
foreach corner $corners {
  read_spef -corner $corner $build/flagfish_amo_$corner.spef
}
set ::clock_tree_built 1

# NAMES
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_width $base
  }
}
set all_input_names [lsort [lmap port [all_inputs] {get_full_name $port}]]
set all_output_names [lsort [lmap port [all_outputs] {get_full_name $port}]]

proc port_query {names} {
  global bus_width all_input_names all_output_names
  set names [lsort -unique $names]
  if {$names eq $all_input_names} {
    return {[all_inputs]}
  }
  if {$names eq $all_output_names} {
    return {[all_outputs]}
  }
  set count {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict incr count $base
    }
  }
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base] && [dict get $count $base] == [dict get $bus_width $base]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns $name
    }
  }
  set patterns [lsort -unique $patterns]
  set found [lsort -unique [lmap port [get_ports $patterns] {get_full_name $port}]]
  if {$found ne $names} {
    error "port patterns $patterns do not give the ports they stand for"
  }
  return "\[get_ports [braced $patterns]\]"
}

# Names go in braces, where brackets and dollar signs stand as they are.
proc braced {names} {
  if {[llength $names] == 1} {
    set name [lindex $names 0]
    return [expr {[regexp {^[A-Za-z0-9_.]+$} $name] ? $name : "{$name}"}]
  }
  return "{[join $names]}"
}

proc object_query {objects} {
  set type [sta::object_type [lindex $objects 0]]
  set names [lsort -unique [lmap object $objects {get_full_name $object}]]
  switch $type {
    Port { return [port_query $names] }
    Pin { return "\[get_pins [braced $names]\]" }
    Clock { return "\[get_clocks [braced $names]\]" }
    Instance { return "\[get_cells [braced $names]\]" }
    Net { return "\[get_nets [braced $names]\]" }
    LibertyCell { return "\[get_lib_cells [braced [lsort -unique [lmap object $objects {format */%s [get_name $object]}]]]\]" }
  }
  error "no query for objects of type $type"
}

proc is_objects {value} {
  if {![llength $value]} {
    return 0
  }
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $item]} {
      return 0
    }
  }
  return 1
}

proc render {arguments} {
  set words {}
  foreach argument $arguments {
    if {[is_objects $argument]} {
      lappend words [object_query $argument]
    } elseif {[string is double -strict $argument] || [regexp {^[-A-Za-z0-9_.]+$} $argument]} {
      lappend words $argument
    } else {
      lappend words [list $argument]
    }
  }
  join $words " "
}

# RECORDING
# Every constraint command that the flow's files call is passed on to the timer
# and written down with its objects and numbers resolved. Calls from the helper
# that the files source are not written, only their results.
set records {}
set source_lines {}
proc file_lines {file} {
  global source_lines
  if {![dict exists $source_lines $file]} {
    set channel [open $file]
    dict set source_lines $file [split [read $channel] \n]
    close $channel
  }
  dict get $source_lines $file
}

proc record {command arguments} {
  global records root
  set frame [info frame -2]
  if {[dict get $frame type] ne "source" || [string first $root/ [file normalize [dict get $frame file]]] != 0} {
    return
  }
  lappend records [list [file normalize [dict get $frame file]] [dict get $frame line] $command $arguments]
}

set recorded_commands [lsort -unique [concat [info commands set_*] [info commands create_*] group_path]]
foreach command $recorded_commands {
  rename ::$command ::handoff_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    record COMMAND $args
    uplevel 1 [list ::handoff_COMMAND {*}$args]
  }]
}

cd $root
source $source_sdc

foreach command $recorded_commands {
  rename ::$command {}
  rename ::handoff_$command ::$command
}

# WRITING
# Each command keeps the comment block above it in the flow's file, which holds
# its reason, once for each block.
set clock_ports {}
foreach item $records {
  lassign $item file line command arguments
  if {$command eq "create_clock"} {
    foreach argument $arguments {
      if {[is_objects $argument]} {
        lappend clock_ports {*}[lmap port $argument {get_full_name $port}]
      }
    }
  }
}

proc comment_block {file line recorded} {
  set lines [file_lines $file]
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {[string match "#*" $text]} {
      break
    }
    if {[dict exists $recorded $file,[expr {$index + 1}]]} {
      return {}
    }
    incr index -1
  }
  if {$index < 0} {
    return {}
  }
  set last $index
  while {$index > 0 && [string match "#*" [string trim [lindex $lines [expr {$index - 1}]]]]} {
    incr index -1
  }
  list $file,$index [join [lmap text [lrange $lines $index $last] {string trim $text}] \n]
}

set written {}
set model_written {}
set recorded {}
set blocks_written {}
set clocks_done 0
set references_told {}
proc emit {text {model 1}} {
  global written model_written
  lappend written $text
  if {$model} {
    lappend model_written $text
  }
}

emit "# Constraints of flagfish_amo in $mode mode at the $grade MHz grade (functional core_clk period $::env(CORE_PERIOD) ps),\n# written by flow/handoff/constraints.tcl from the final database" 0
emit "set_units -time ps -capacitance fF"
foreach item $records {
  lassign $item file line command arguments
  if {!$clocks_done && $command ni {create_clock set_clock_uncertainty}} {
    emit "set_propagated_clock \[all_clocks\]"
    set clocks_done 1
  }
  set block [comment_block $file $line $recorded]
  dict set recorded $file,$line 1
  if {[llength $block] && [lindex $block 0] ni $blocks_written} {
    lappend blocks_written [lindex $block 0]
    emit ""
    emit [lindex $block 1]
  }

  # Port budgets count from a register's clock pin: say which, and the mean.
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    set pin [get_full_name [lindex $arguments [expr {$at + 1}]]]
    if {![dict exists $references_told $clock,$pin]} {
      dict set references_told $clock,$pin 1
      set means [lmap corner $corners {format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner]}]
      emit "# Budgets on $clock count from the clock at this register, the one nearest the mean\n# arrival of the $clock registers at every corner ([join $means {, }])."
    }
  }

  # A model counts a port's driver into the arcs of that port, so the model's
  # constraints have none. The clock ports' driver stands on a line of its own.
  if {$command eq "set_driving_cell"} {
    set ports [lindex $arguments end]
    set clocks [lmap port $ports {expr {[get_full_name $port] in $clock_ports ? [get_full_name $port] : [continue]}}]
    set others [lmap port $ports {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
    if {[llength $others]} {
      emit "$command [render [lrange $arguments 0 end-1]] [object_query $others]" 0
    }
    if {[llength $clocks]} {
      emit "# The clock ports get the same driver, as the block was signed off. A top\n# that drives them from its own tree leaves this line out." 0
      emit "$command [render [lrange $arguments 0 end-1]] [port_query $clocks]" 0
    }
    continue
  }
  emit "$command [render $arguments]"
}

file mkdir $build/work
foreach {file lines} [list $build/flagfish_amo_${grade}_$mode.sdc $written $build/work/model_${grade}_$mode.sdc $model_written] {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}
puts "Constraints: $mode at the $grade MHz grade, [llength $records] commands from [file tail $source_sdc]"
