import re
import sys

# ONE APB SPARE FLOP ON THE CORE CLOCK
# As a spare stage that hung every spare flop on core_clk would leave it, so an
# APB-side fix would find no flop on its own clock. The second argument names the
# flop, spare_apb_g0_dff_0 unless given.
netlist = sys.argv[1]
name = sys.argv[2] if len(sys.argv) > 2 else "spare_apb_g0_dff_0"
with open(netlist) as source:
    text = source.read()
pin = re.compile(rf"({re.escape(name)} \([^;]*?\.CLK\()([^)]+)(\))", re.S)
match = pin.search(text)
if match is None or match.group(2).strip() == "core_clk":
    sys.exit(f"{netlist}: {name} has no clock pin off core_clk")
text = text[:match.start(2)] + "core_clk" + text[match.end(2):]
with open(netlist, "w") as target:
    target.write(text)
print(f"fault: {name}/CLK moved from {match.group(2).strip()} to core_clk")
