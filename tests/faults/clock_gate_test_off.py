import re
import sys

# LANE 0 X1 CLOCK GATE WITHOUT ITS TEST ENABLE
# Its enable (x0_valid) is a chain flop, so the gate is shut in about half of
# the shift cycles.
netlist = sys.argv[1]
with open(netlist) as source:
    text = source.read()
gate = re.compile(r"(ICG\w+ \\gen_lane\[0\]\.u_lane\.gate_x1\.u_cell [^;]*?\.SE\()[^)]*\)")
text, count = gate.subn(r"\g<1>1'b0)", text, count=1)
if count != 1:
    sys.exit(f"{netlist}: no clock gate gen_lane[0].u_lane.gate_x1")
with open(netlist, "w") as target:
    target.write(text)
print("fault: SE of gen_lane[0].u_lane.gate_x1.u_cell tied low")
