source [file join [file dirname [info script]] setup.tcl]
read_db $build/eco.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] decap.tcl]
source [file join [file dirname [info script]] decap_capacitance.tcl]

# FILL
# Decap and fill went in before routing. Any gap still open gets a filler, so
# that the wells and rails run through.
filler_placement $fill_cells
global_connect
check_placement
report_decap $build/final_decap.rpt
source [file join [file dirname [info script]] supplies.tcl]

# The netlist leaves out the fillers and decap cells, which have no pins but their
# supplies.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $build/final.v
