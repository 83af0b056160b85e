source [file join [file dirname [info script]] clock_root.tcl]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set location [$inst getLocation]
    dict lappend flops $root [list [lindex $location 0] [lindex $location 1] $inst]
  }
}
foreach root [dict keys $flops] {
  if {$root ni {core_clk apb_clk}} {
    error "[llength [dict get $flops $root]] scan flops have no clock from core_clk or apb_clk (found '$root')"
  }
}

# CHAIN ORDER
# The core_clk flops are cut by x into 15 strips of equal length, chain 0 at the
# west. Each chain runs north through the west half of its strip and comes back
# south through the east half, so both ends lie at the south edge beside its pins.
# The APB domain forms chain 15 the same way.
proc strip_order {members} {
  set members [lsort -integer -index 0 $members]
  set half [expr {[llength $members] / 2}]
  set west [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  return [lmap member [concat $west $east] {lindex $member 2}]
}

set core_flops [lsort -integer -index 0 [dict get $flops core_clk]]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_core}]
  set last [expr {($chain + 1) * $count / $scan_chains_core - 1}]
  lappend chains [strip_order [lrange $core_flops $first $last]]
}
lappend chains [strip_order [dict get $flops apb_clk]]

# A chain must not end on the first stage of a synchronizer, whose output may feed
# nothing but the second stage. Such a flop trades places with the one before it.
set stitched {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [regexp {stage1} [[lindex $chain $last] getName]]} {
    set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
    incr last -1
  }
  lappend stitched $chain
}

# STITCHING
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set record [open $build/scan_chains.txt w]
set index 0
foreach chain $stitched {
  set input [$block findBTerm "scan_in\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # The RTL ties each scan output low behind a port buffer. The buffer now takes the
  # last flop's output, and the tie cell goes once nothing reads it.
  set output [$block findBTerm "scan_out\[$index\]"]
  set driver NULL
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    [[$driver getInst] findITerm A] disconnect
    [[$driver getInst] findITerm A] connect $net
  } else {
    $output disconnect
    $output connect $net
  }

  set clock [expr {$index < $scan_chains_core ? "core_clk" : "apb_clk"}]
  puts $record "chain $index $clock [llength $chain] [lmap inst $chain {$inst getName}]"
  incr index
}
close $record

foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "Scan chains: [lmap chain $stitched {llength $chain}]"
