# CORNER LIBRARIES
# The flow names the slow libraries only. The other corners follow the kit's file
# names, and the register file's one view serves every corner. The sequential
# libraries come from run-time copies in the hand-off build, whose clock gate
# arcs have no when condition (see flow/handoff.mk).
proc corner_libraries {corner build} {
  global slow_libraries
  set libraries {}
  foreach library [string map [list _SS_ _${corner}_] $slow_libraries] {
    if {[string match *_SEQ_* [file tail $library]]} {
      set library $build/liberty/[file tail $library]
    }
    if {![file exists $library]} {
      error "no $corner view: $library"
    }
    lappend libraries $library
  }
  return $libraries
}
