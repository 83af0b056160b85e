# Shared by the configurations of both levels (flagfish_amo_900, flagfish_amo and
# flagfish_amo_l4), which set [vars] level and flow. What follows a layout (its
# supply sources, the faults that name its lanes, pads or spares, its views) stays
# in each level's own file.

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on byte offsets, and the interface specification ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable field is AGE_LIMIT[7:0]; unused register bits ignore writes (interface specification, Registers)"

# CLOCK DOMAIN CROSSINGS
# The APB side and the core registers meet through a four-phase handshake: the
# request and the acknowledge are levels, each synchronized by two flops, and the
# address and data beside them are held stable while they are high (interface
# specification, Registers; the bench's register run checks the handshake).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_request", "u_regs.core_acknowledge"]
reason = "handshake levels, two flops each in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "asynchronous reset pin into its three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage1"]
modes = ["func"]
reason = "asynchronous reset pin into its three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_in_reset"]
reason = "core reset status, a level set by the core reset, synchronized by two flops on the APB side, where it answers PSLVERR while high"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_write_data", "u_apb.apb_address", "u_apb.apb_write"]
to = ["u_regs.age_limit", "u_regs.clear", "u_regs.open_limit", "u_regs.core_error", "u_regs.core_read_data"]
reason = "held while the synchronized request is high; the core side takes them only on its rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_error", "u_regs.core_read_data"]
to = ["u_apb.apb_pslverr", "u_apb.apb_prdata"]
reason = "held while the synchronized acknowledge is high; the APB side takes them only on its rising edge"

# FAULTS OF OUR OWN CHECKS
# Each fault damages a built file in the copy of the project and runs one of the
# checks that make signoff adds to the sign-off run. The commands name the damaged
# file's target with --assume-old, so that make checks the damaged file instead of
# building it again from its sources. needs keeps the large built files in the
# copy, because the project with its build is over 3 GB.

# SLVT share of the final netlist
# Every LVT cell becomes its SLVT twin, which gives a share of 100%.
[[fault]]
name = "slvt_everywhere"
build = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $flow/final.v"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/final.def check-vt-final"
says = "100.0% (limit 32%)"
needs = ["$flow/final.v"]
release = true

# Reset X in the RTL
[[fault]]
patch = "tests/faults/flush_reset_dropped.patch"
command = "make LEVEL=$level FLOW_BUILD=$flow check-reset-x"
says = "flush_ready is unknown"
release = true

# ERRORS flag in the RTL
# The fault lets an error event win over a clear in the same cycle.
[[fault]]
name = "errors_event_wins"
build = "python3 tests/faults/errors_event_wins.py rtl/flagfish_regs.sv"
command = "make LEVEL=$level FLOW_BUILD=$flow check-errors-flag"
says = "ERRORS FLAG FAIL:"
release = true

# Scan shift through the final netlist
[[fault]]
name = "clock_gate_test_off"
build = "python3 tests/faults/clock_gate_test_off.py $flow/final.v"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/final.def check-scan-final"
says = "SCAN SHIFT FAIL"
needs = ["$flow/final.v"]
release = true

# Macro clock gates in the final netlist
[[fault]]
name = "macro_gate_open"
build = "python3 tests/faults/macro_gate_open.py $flow/final.v"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/final.def check-macro-clocks"
says = "MACRO CLOCKS FAIL u_store.gen_macro[2].u_sram.u_macro/rclk: rising edge in an idle cycle"
needs = ["$flow/final.v"]
release = true

