import re
import sys

# MACRO 2 READ CLOCK GATE HELD OPEN
# Its rclk then rises in every cycle, read or not. The read port ignores the extra
# edges while ren_in is low, so only the macro clock check can see the fault.
netlist = sys.argv[1]
with open(netlist) as source:
    text = source.read()
gate = re.compile(r"(ICG\w+ \\u_store\.gen_macro\[2\]\.u_read_gate\.u_cell [^;]*?\.ENA\()[^)]*\)")
text, count = gate.subn(r"\g<1>1'b1)", text, count=1)
if count != 1:
    sys.exit(f"{netlist}: no clock gate u_store.gen_macro[2].u_read_gate")
with open(netlist, "w") as target:
    target.write(text)
print("fault: ENA of u_store.gen_macro[2].u_read_gate.u_cell tied high")
