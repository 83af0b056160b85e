import re
import sys

# ONE APB SPARE FLOP ON THE CORE CLOCK
# As a spare stage that hung every spare flop on core_clk would leave it, so an
# APB-side fix would find no flop on its own clock.
netlist = sys.argv[1]
with open(netlist) as source:
    text = source.read()
pin = re.compile(r"(spare_apb_g0_dff_0 \([^;]*?\.CLK\()([^)]+)(\))", re.S)
match = pin.search(text)
if match is None or match.group(2).strip() == "core_clk":
    sys.exit(f"{netlist}: spare_apb_g0_dff_0 has no clock pin off core_clk")
text = text[:match.start(2)] + "core_clk" + text[match.end(2):]
with open(netlist, "w") as target:
    target.write(text)
print(f"fault: spare_apb_g0_dff_0/CLK moved from {match.group(2).strip()} to core_clk")
