import re
import sys

# ONE USED SPARE ON THE WRONG NET
# The patch's NOR2 takes the clear alone instead of clear or reset, as a wrong
# tap in a hand-edited patch would leave it.
netlist = sys.argv[1]
with open(netlist) as source:
    text = source.read()
pin = re.compile(r"(spare_control_g13_nor2_1 \([^;]*?\.B\()\\u_regs\._0451_ (\))", re.S)
text, count = pin.subn(lambda match: f"{match.group(1)}\\u_regs._0450_ {match.group(2)}", text, count=1)
if count != 1:
    sys.exit(f"{netlist}: spare_control_g13_nor2_1 does not read u_regs._0451_")
with open(netlist, "w") as target:
    target.write(text)
print("fault: spare_control_g13_nor2_1/B moved from u_regs._0451_ to u_regs._0450_")
