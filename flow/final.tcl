source [file join [file dirname [info script]] setup.tcl]
read_db $build/eco.odb
set block [ord::get_db_block]

# FILL
# Every gap in the rows gets a filler so that the wells and rails run through.
# Decap cells are left out, since cells added after routing can break spacing to
# the wires, and the taps stay as they are.
filler_placement $fill_cells
global_connect
check_placement
source [file join [file dirname [info script]] supplies.tcl]

# The netlist leaves out the fillers, which have no pins but their supplies.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
