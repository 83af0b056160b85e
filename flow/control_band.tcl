source [file join [file dirname [info script]] lane_edge.tcl]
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
  return [expr {[llength $joined] + [join_lane_edge]}]
}

# LANE EDGE MEMBERS
# With the lane edge regions (flow/lane_edge.tcl), a new cell joins a band's region
# when all its loads lie there (the hold cells ahead of a moved register, a port
# buffer of a response pin), or when it drives no cell of a group and all its
# inputs come from one band's region (a port buffer of a write data pin, a buffer
# after a moved register). One that stands outside the region moves to the middle
# of the cells it joins for.
proc join_lane_edge {} {
  global lane_edge_regions lane_edge_fanout
  if {![info exists lane_edge_regions] || !$lane_edge_regions} {
    return 0
  }
  set block [ord::get_db_block]
  set groups {}
  foreach group [$block getGroups] {
    if {[string match lane_edge_* [$group getName]]} {
      lappend groups $group
    }
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set target NULL
      set anchors {}
      set grouped 0
      set ungrouped 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getInst] eq $inst} continue
          set group [[$load getInst] getGroup]
          if {$group eq "NULL"} {
            incr ungrouped
          } elseif {$target eq "NULL" || $group eq $target} {
            set target $group
            lappend anchors [$load getInst]
            incr grouped
          } else {
            set target ""
          }
        }
      }
      if {$target eq "" || $ungrouped || [lsearch -exact $groups $target] < 0} {
        set target NULL
        set anchors {}
      }
      if {$target eq "NULL" && !$grouped && ![[$inst getMaster] isSequential] \
            && [lane_edge_unit_free [lane_edge_name $inst]]} {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          set net [$iterm getNet]
          if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $lane_edge_fanout + 1} continue
          set driver [lane_edge_driver $net]
          if {$driver eq "NULL" || [set group [$driver getGroup]] eq "NULL" || [lsearch -exact $groups $group] < 0 \
                || ($target ne "NULL" && $group ne $target)} {
            set target NULL
            set anchors {}
            break
          }
          set target $group
          lappend anchors $driver
        }
      }
      if {$target eq "NULL"} continue
      $target addInst $inst
      incr joined
      set changed 1
      set region [lindex [[$target getRegion] getBoundaries] 0]
      lassign [$inst getLocation] x y
      if {$x >= [$region xMin] && $x < [$region xMax] && $y >= [$region yMin] && $y < [$region yMax]} continue
      set x 0
      set y 0
      foreach anchor $anchors {
        lassign [$anchor getLocation] anchor_x anchor_y
        incr x $anchor_x
        incr y $anchor_y
      }
      $inst setLocation [expr {$x / [llength $anchors]}] [expr {$y / [llength $anchors]}]
    }
  }
  puts "Lane edge: $joined new cells join the band regions"
  return $joined
}
