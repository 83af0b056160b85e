source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set flow $::env(HANDOFF_FLOW)
set build $::env(HANDOFF_BUILD)
set corner $::env(HANDOFF_CORNER)

# DESIGN
# One corner to a session. With several corners loaded, the fast model took the
# slow corner's clock-to-output and hid hold misses at the top.
foreach library [corner_libraries $corner $build] {
  read_liberty $library
}
read_db $flow/final.odb
read_spef $build/flagfish_amo_$corner.spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $::env(HANDOFF_MODEL_SDC)

# MODEL
# Clock-to-output delays are written without derates, which the top applies to
# the model as to a cell. The input checks already hold the block's own derates.
set raw $build/work/model_$corner.lib
write_timing_model -library_name flagfish_amo_$corner -cell_name flagfish_amo $raw
set channel [open $raw]
set text [read $channel]
close $channel
if {![regsub {^/\*[^\n]*\*/\n} $text "/* Timing model of flagfish_amo at $corner, written by flow/handoff/model.tcl from the final database */\n" text]} {
  error "the model does not begin with a comment line"
}
set channel [open $build/flagfish_amo_$corner.lib w]
puts -nonewline $channel $text
close $channel
puts "Model: $corner, [regexp -all {\n\s*pin\s*\(} $text] pins"
