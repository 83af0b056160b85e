# SUPPLIES
# Every supply pin is on its net, and each net reaches the placed pins through the
# grid. Cells count only once legal, so the grid check runs before global placement
# and again after detailed placement.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "Checks: supplies hold"
