# MACRO CLOCK GATES
# Each macro clock pin must hang on a leaf buffer of its own, driven by a clock gate
# of its own, whose clock comes from core_clk through buffers alone, whose test
# enable is scan_en and whose enable is the register that drives that macro's port
# enable, in the same polarity. The procedures return the failures found.
proc macro_clock_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc macro_clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The register behind a data pin, through buffers, inverters and hold delay cells,
# with the number of inversions on the way.
proc macro_clock_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver [macro_clock_driver $net]
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set output [[$driver getMTerm] getName]
    if {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
      if {$output eq "QN"} {
        incr inversions
      }
      return [list register [$inst getName] [expr {$inversions % 2}]]
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return [list cell [$inst getName] $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc macro_clock_failures {block} {
  global macro_master
  set failures {}
  set pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach {pin enable} {rclk ren_in wclk wen_in} {
      incr pins
      set name "[$inst getName]/$pin"
      set net [[$inst findITerm $pin] getNet]
      set driver [macro_clock_driver $net]
      if {$driver eq "NULL" || [macro_clock_loads $net] != 1} {
        lappend failures "$name is not the only load of a driven net"
        continue
      }
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        lappend failures "$name is driven by [$buffer getName], not by a leaf buffer"
        continue
      }
      set gate_net [[$buffer findITerm A] getNet]
      set gate_driver [macro_clock_driver $gate_net]
      if {$gate_driver eq "NULL" || [macro_clock_loads $gate_net] != 1} {
        lappend failures "$name: the leaf buffer [$buffer getName] is not the only load of a gate's output"
        continue
      }
      set gate [$gate_driver getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        lappend failures "$name: the leaf buffer [$buffer getName] is driven by [$gate getName], not by a clock gate"
        continue
      }
      set upstream [[$gate findITerm CLK] getNet]
      set root ""
      while {$upstream ne "NULL"} {
        set bterms [$upstream getBTerms]
        if {[llength $bterms]} {
          set root [[lindex $bterms 0] getName]
          break
        }
        set tree_driver [macro_clock_driver $upstream]
        if {$tree_driver eq "NULL"} break
        set tree_inst [$tree_driver getInst]
        if {![string match BUF* [[$tree_inst getMaster] getName]]} {
          set root "[$tree_inst getName] ([[$tree_inst getMaster] getName])"
          break
        }
        set upstream [[$tree_inst findITerm A] getNet]
      }
      if {$root ne "core_clk"} {
        lappend failures "$name: the clock of gate [$gate getName] comes from '$root', not from core_clk through buffers"
        continue
      }
      set test [macro_clock_source [$gate findITerm SE]]
      if {[lrange $test 0 2] ne {port scan_en 0}} {
        lappend failures "$name: the test enable of gate [$gate getName] comes from '$test', not from scan_en"
        continue
      }
      set gate_enable [macro_clock_source [$gate findITerm ENA]]
      set port_enable [macro_clock_source [$inst findITerm $enable]]
      if {[lindex $port_enable 0] ne "register" || $gate_enable ne $port_enable} {
        lappend failures "$name: the enable of gate [$gate getName] comes from '$gate_enable', the macro's $enable from '$port_enable'"
        continue
      }
      puts [format "Macro clock: %s from leaf buffer %s, gate %s on core_clk, enable %s" $name \
        [$buffer getName] [$gate getName] [lindex $gate_enable 1]]
    }
  }
  if {$pins != 12} {
    lappend failures "$pins macro clock pins found, not 12"
  }
  return $failures
}
