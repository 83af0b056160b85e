# CONTROL BAND MEMBERS
# Buffers and rebuilt logic that the repairs and the clock tree add join no group,
# so legalization keeps them out of the control band, and those that serve only
# control band cells pile up along its south edge. Before each legalization, a new
# cell whose loads all lie in the control band joins its group. One that stands
# outside the band moves to the middle of its loads first. Cells that global
# placement put inside the band stay where they are, since moving a whole cone to
# the middle of its loads packed it into one spot that the router could not clear.
proc join_control_band {} {
  set block [ord::get_db_block]
  set group [$block findGroup control_band]
  set band [lindex [[$group getRegion] getBoundaries] 0]
  set joined {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set loads {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getInst] ne $inst} {
            lappend loads [$load getInst]
          }
        }
      }
      if {![llength $loads]} continue
      set inside 1
      foreach load $loads {
        if {[$load getGroup] ne $group} {
          set inside 0
          break
        }
      }
      if {!$inside} continue
      $group addInst $inst
      lappend joined $inst
      set changed 1
      lassign [$inst getLocation] x y
      if {$y >= [$band yMin] && $y < [$band yMax]} continue
      set x 0
      set y 0
      foreach load $loads {
        lassign [$load getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    }
  }
  puts "Control band: [llength $joined] new cells join"
  return [llength $joined]
}
