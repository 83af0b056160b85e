# LANE EDGE CROSSINGS
# Lists the signal nets that cross the lane bands' north edge (the control band's
# south bound): nets with pins on both sides, which any route of theirs crosses at
# least once. Each end is named by the unit or register group it comes from, with
# the repair buffers followed to the cells they serve, so a buffered net counts by
# its real ends, and a scan input as a scan link. Writes one row a net to EDGE_OUT
# (edge_crossings.py tabulates it).
#   EDGE_DB   the database to read (a stage's .odb)
#   EDGE_OUT  the table to write
set report_only 1
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(EDGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group [$block findGroup control_band]
if {$group eq "NULL"} {
  error "the database has no control band region"
}
set edge [[lindex [[$group getRegion] getBoundaries] 0] yMin]

# WHAT IF
# With EDGE_WHATIF set, the lane edge groups (flow/lane_edge.tcl) are formed on the
# database as the floorplan would form them, and each member counts on its group's
# side of the edge wherever it stands: an estimate of a move before it is placed.
set whatif [info exists ::env(EDGE_WHATIF)]
if {$whatif} {
  source [file join [file dirname [info script]] lane_edge.tcl]
  set core [$block getCoreArea]
  set core_x1 [expr {double([$core xMax]) / $dbu}]
  set core_y0 [expr {double([$core yMin]) / $dbu}]
  set lane_height [expr {(double($edge) / $dbu - $core_y0) / $lane_count}]
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set edge_groups [lane_edge_groups [expr {$core_x1 - 1}]]
  puts "What if: [lane_edge_grow $edge_groups {u_writeback}]"
  puts "What if: [lane_edge_grow [list $group] {}]"
  foreach edge_group $edge_groups {
    puts [format "What if: %s %d cells, %.1f um2" [$edge_group getName] [llength [$edge_group getInsts]] [lane_edge_area $edge_group]]
  }
}

# GROUPS
# A register group or unit for each named cell. Combinational cells of the
# write-back unit that read a slot or first-pass register are its selects.
proc register_group {name} {
  switch -regexp -- $name {
    {^u_writeback\.gen_slot\[\d\]\.data} {return "slot data"}
    {^u_writeback\.gen_slot\[\d\]\.entry} {return "slot entry"}
    {^u_writeback\.gen_two_pass\.first_data} {return "first-pass data"}
    {^u_writeback\.gen_two_pass\.first_valid} {return "first-pass valid"}
  }
  return ""
}
proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}
proc clean_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc unit_of {name} {
  if {[regexp {^gen_lane\[(\d+)\]} $name]} {
    return lane
  }
  return [lindex [split $name .] 0]
}
set named_units {lane u_match u_store u_writeback u_regs u_ingress u_pipe u_apb u_core_reset u_apb_reset}

# A cell's label: its register group, the write-back select, its unit, a macro, or
# for a repair buffer the label of the cell it serves (upstream for a driver,
# downstream for a load).
proc label {inst direction {depth 0}} {
  global named_units label_cache
  set key "$inst $direction"
  if {[info exists label_cache($key)]} {
    return $label_cache($key)
  }
  set name [clean_name $inst]
  set result ""
  if {[[$inst getMaster] isBlock]} {
    set result macro
  } elseif {[set register [register_group $name]] ne ""} {
    set result $register
  } elseif {[unit_of $name] in $named_units} {
    set result [unit_of $name]
    if {$result eq "u_writeback" && ![is_register $inst]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "" && [$driver getTypeName] eq "dbITerm" \
              && [register_group [clean_name [$driver getInst]]] in {"slot data" "first-pass data" "first-pass valid"}} {
          set result "write-back select"
          break
        }
      }
    }
  } elseif {$depth > 30} {
    set result "buffer"
  } elseif {$direction eq "up"} {
    set result "buffer"
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [driver_of [$iterm getNet]]
      if {$driver eq ""} continue
      if {[$driver getTypeName] eq "dbBTerm"} {
        set result "port [lindex [split [$driver getName] \[] 0]"
      } else {
        set result [label [$driver getInst] up [expr {$depth + 1}]]
      }
      break
    }
  } else {
    set result "buffer"
    set counts {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
        if {[[$load getMTerm] getName] eq "SI"} {
          dict incr counts "scan link"
        } else {
          dict incr counts [label [$load getInst] down [expr {$depth + 1}]]
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        dict incr counts "port [lindex [split [$bterm getName] \[] 0]"
      }
    }
    if {[dict size $counts]} {
      set result [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    }
  }
  set label_cache($key) $result
  return $result
}

proc term_y {term} {
  global whatif edge
  if {$whatif && [$term getTypeName] eq "dbITerm" && [set term_group [[$term getInst] getGroup]] ne "NULL"} {
    return [expr {[$term_group getName] eq "control_band" ? $edge : $edge - 1}]
  }
  if {[$term getTypeName] eq "dbBTerm"} {
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return ""
  }
  lassign [[$term getInst] getLocation] x y
  set box [[$term getInst] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc term_x {term} {
  if {[$term getTypeName] eq "dbBTerm"} {
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return ""
  }
  set box [[$term getInst] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set out [open $::env(EDGE_OUT) w]
puts $out "# Nets across the lane bands' north edge at y = [format %.3f [expr {double($edge) / $dbu}]] um"
puts $out "# generated by flow/edge_crossings.tcl from $::env(EDGE_DB)"
puts $out "net\tdriver\tdriver_side\tloads\tx_um"
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set clock 0
  set north 0
  set south 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
    if {[term_y $iterm] >= $edge} {incr north} else {incr south}
  }
  if {$clock} continue
  foreach bterm [$net getBTerms] {
    set y [term_y $bterm]
    if {$y eq ""} continue
    if {$y >= $edge} {incr north} else {incr south}
  }
  if {!$north || !$south} continue
  incr crossing
  set driver [driver_of $net]
  if {$driver eq ""} {
    set driver_label "none"
    set driver_side "-"
    set driver_north 1
  } elseif {[$driver getTypeName] eq "dbBTerm"} {
    set driver_label "port [lindex [split [$driver getName] \[] 0]"
    set driver_north [expr {[term_y $driver] >= $edge}]
  } else {
    set driver_label [label [$driver getInst] up]
    set driver_north [expr {[term_y $driver] >= $edge}]
  }
  set driver_side [expr {$driver_north ? "control" : "lane"}]
  # The loads across the edge from the driver, by label.
  set counts {}
  set xs {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    if {([term_y $iterm] >= $edge) == $driver_north} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      dict incr counts "scan link"
    } else {
      dict incr counts [label [$iterm getInst] down]
    }
    lappend xs [term_x $iterm]
  }
  foreach bterm [$net getBTerms] {
    if {$bterm eq $driver} continue
    set y [term_y $bterm]
    if {$y eq "" || ($y >= $edge) == $driver_north} continue
    dict incr counts "port [lindex [split [$bterm getName] \[] 0]"
    lappend xs [term_x $bterm]
  }
  if {![dict size $counts]} {
    # Only the driver lies across: the loads' side names the pair.
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      dict incr counts [label [$iterm getInst] down]
    }
  }
  set loads [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set x ""
  if {[llength $xs]} {
    set x [format %.1f [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]]
  }
  puts $out "[$net getName]\t$driver_label\t$driver_side\t$loads\t$x"
}
close $out
puts "Edge crossings: $crossing nets"
