source [file join [file dirname [info script]] setup.tcl]
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# BUMP PADS
# Each rail's pads lie on the bump pitch from its first pad, and every pad that
# reaches over the die counts with the part of it that does.
set sources {}
dict for {net first} $pad_first {
  lassign $first first_x first_y
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $source_layer} continue
      lappend straps [expr {double([$wire xMin] + [$wire xMax]) / 2 / $dbu}] \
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
      foreach {strap_x strap_y0 strap_y1} $straps {
        if {abs($strap_x - $x) > $pad_size / 2} continue
        set y0 [expr {max($strap_y0, $y - $pad_size / 2)}]
        set y1 [expr {min($strap_y1, $y + $pad_size / 2)}]
        for {set point [expr {$y0 + $source_step / 2}]} {$point < $y1} {set point [expr {$point + $source_step}]} {
          lappend points [format {["%s", %.3f, %.3f]} $source_layer $strap_x $point]
          set fed 1
        }
      }
      incr pads $fed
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
