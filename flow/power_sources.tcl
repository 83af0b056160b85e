source [file join [file dirname [info script]] setup.tcl]
set database [expr {[info exists ::env(FLOW_SOURCES_DB)] ? $::env(FLOW_SOURCES_DB) : "$build/final.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# BUMP PADS
# Each rail's pads lie on the bump pitch from its first pad, and every pad that
# reaches over the die counts with the part of it that does. A strap feeds a pad
# where both its edges lie under that part.
set sources {}
dict for {net first} $pad_first {
  lassign $first first_x first_y
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $source_layer} continue
      lappend straps [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire xMax]) / $dbu}] \
        [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]
    }
  }

  # FEED POINTS
  # The sources are the strap segments under each pad, given as points along
  # the middle of each strap at the set step.
  set points {}
  set pads 0
  for {set x $first_x} {$x - $pad_size / 2 < $die_x1} {set x [expr {$x + $pad_pitch}]} {
    for {set y $first_y} {$y - $pad_size / 2 < $die_y1} {set y [expr {$y + $pad_pitch}]} {
      set fed 0
      foreach {strap_x0 strap_x1 strap_y0 strap_y1} $straps {
        if {$strap_x0 < $x - $pad_size / 2 || $strap_x1 > min($x + $pad_size / 2, $die_x1)} continue
        set strap_x [expr {($strap_x0 + $strap_x1) / 2}]
        set y0 [expr {max($strap_y0, $y - $pad_size / 2)}]
        set y1 [expr {min($strap_y1, $y + $pad_size / 2)}]
        set before [llength $points]
        for {set point [expr {$y0 + $source_step / 2}]} {$point < $y1} {set point [expr {$point + $source_step}]} {
          lappend points [format {["%s", %.3f, %.3f]} $source_layer $strap_x $point]
        }
        if {[llength $points] > $before} {
          incr fed
        }
      }
      puts [format "%s pad at (%.1f, %.1f) um: %d straps under %.1f x %.1f um over the die" $net $x $y $fed \
        [expr {min($x + $pad_size / 2, $die_x1) - $x + $pad_size / 2}] [expr {min($y + $pad_size / 2, $die_y1) - $y + $pad_size / 2}]]
      incr pads [expr {$fed > 0}]
    }
  }
  puts "Power sources: $net has [llength $points] points under $pads pads"
  dict set sources $net $points
}

# TOML
set out [open $build/power_sources.toml w]
dict for {net points} $sources {
  puts $out "sources.$net = \["
  foreach point $points {
    puts $out "  $point,"
  }
  puts $out "\]"
}
close $out
