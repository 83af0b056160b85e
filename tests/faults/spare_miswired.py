import re
import sys

# ONE USED SPARE ON THE WRONG NET
# The first input that the patch connects on a spare is left on its group's low
# tie, as a patch line that the layout never took would leave it.
netlist, patch = sys.argv[1], sys.argv[2]
outputs = {"Y", "QN", "Q", "H", "L"}
target = None
with open(patch) as lines:
    for line in lines:
        words = line.split("#")[0].split()
        if len(words) < 4 or words[0] != "spare":
            continue
        for connection in words[3:]:
            pin, net = connection.split("=", 1)
            if pin not in outputs:
                target = (words[1], pin, net)
                break
        if target:
            break
if target is None:
    sys.exit(f"{patch}: no spare input is connected")
name, pin, net = target
group = re.match(r"(spare_\w+?_g\d+)_", name).group(1)
with open(netlist) as source:
    text = source.read()
connection = re.compile(rf"({re.escape(name)} \([^;]*?\.{pin}\()([^)]+)(\))", re.S)
match = connection.search(text)
if match is None:
    sys.exit(f"{netlist}: {name} has no pin {pin}")
text = text[:match.start(2)] + f"{group}_tie_lo" + text[match.end(2):]
with open(netlist, "w") as target_file:
    target_file.write(text)
print(f"fault: {name}/{pin} moved from {match.group(2).strip()} to {group}_tie_lo")
