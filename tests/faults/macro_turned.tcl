read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# MACRO 2 TURNED R0
# It keeps its box, so only the orientation is wrong. A FIRM instance refuses a
# new origin, so its status is lifted for the change.
set macro [$block findInst {u_store.gen_macro\[2\].u_sram.u_macro}]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus $status
puts "fault: [$macro getName] turned [$macro getOrient]"

write_db $::env(FAULT_DB)
