read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# SCAN_OUT[3] OFF ITS CHAIN
set port [$block findBTerm {scan_out[3]}]
set net [$port getNet]
$port disconnect
puts "fault: scan_out\[3\] disconnected from [$net getName]"

write_db $::env(FAULT_DB)
