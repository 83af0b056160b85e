import json
import re
import sys
import tomllib
from pathlib import Path

VOLTS = 0.7   # TT supply, on which sign-off measures power
TOLERANCE_MW = 1e-6

GROUPS = (
    "clock tree, buffers",
    "clock tree, gates",
    "registers",
    "hold buffers",
    "spare cells",
    "other combinational",
    "SRAM macros, Liberty",
    "SRAM macros, estimate",
    "fill and taps",
)

CLOCK_BUFFER = re.compile(r"(clkbuf_|clknet_|cts_|clock_level\d+$|macro_clock(_level)?\d+$)")
HOLD_NAME = re.compile(r"hold\d+$")


def is_macro(cell):
    return "_ASAP7_" not in cell


def group_of(name, cell):
    if is_macro(cell):
        return "SRAM macros, Liberty"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("ICG"):
        return "clock tree, gates"
    if CLOCK_BUFFER.match(name):
        return "clock tree, buffers"
    if cell.startswith(("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL")):
        return "registers"
    if HOLD_NAME.match(name) or cell.startswith("HB"):
        return "hold buffers"
    return "other combinational"


# INPUTS
def read_instances(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"power_breakdown: {path} lacks the header of sign-off's instance table")
    instances = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"power_breakdown: {path} line {number} has {len(fields)} fields")
        instances.append((fields[0], fields[1], *(float(value) * 1e3 for value in fields[2:])))
    if not instances:
        sys.exit(f"power_breakdown: no instances in {path}")
    return instances


# Sign-off names a register group and then a clock group in the log of its clock
# session, and the later line wins. Macros are taken out of both afterwards.
def signoff_groups(path, instances):
    named = {}
    for kind, name in re.findall(r"^GROUP (\w+) (\S+)$", path.read_text(), re.M):
        named[name] = kind
    if not named:
        sys.exit(f"power_breakdown: no GROUP lines in {path}")
    return {name: "macro" if is_macro(cell) else named.get(name, "combinational") for name, cell, *_ in instances}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_breakdown.py SIGNOFF_POWER_FOLDER LIMITS_FILE")
    folder = Path(sys.argv[1])
    limits = Path(sys.argv[2])
    inputs = [folder / "instances.tsv", folder.parent / "report.json", limits]
    absent = [str(path) for path in inputs if not path.is_file()]
    if absent:
        sys.exit(f"power_breakdown: cannot read {', '.join(absent)}")

    instances = read_instances(folder / "instances.tsv")
    figures = json.loads((folder.parent / "report.json").read_text()).get("figures", {})
    keys = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
            "leakage_power_mw", "internal_power_mw", "switching_power_mw")
    if any(not isinstance(figures.get(key), (int, float)) for key in keys):
        sys.exit(f"power_breakdown: {folder.parent / 'report.json'} holds no power figures")
    estimates = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    if not estimates:
        sys.exit(f"power_breakdown: no [power] macro_mw in {limits}")

    # GROUPS
    # The sign-off configuration adds a fixed power to every copy of a macro, on
    # top of what its Liberty gives. That estimate appears in no column.
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}   # cells, internal, switching, leakage, total
    added = {}
    for name, cell, internal, switching, leakage, total in instances:
        row = sums[group_of(name, cell)]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
        if is_macro(cell):
            added[name] = estimates.get(cell, 0.0)
    sums["SRAM macros, estimate"][4] = sum(added.values())
    total = sum(row[4] for row in sums.values())
    leakage = sum(row[3] for row in sums.values())
    each = sorted(set(added.values()))

    # TABLE
    print(f"Power by group from {folder / 'instances.tsv'}")
    print(f"Power is in mW. Rail currents are at {VOLTS} V, the same on VDD and VSS.")
    print()
    header = (f"{'Group':24s} {'Cells':>7s} {'Internal':>9s} {'Switching':>9s} {'Leakage':>8s} "
              f"{'Total':>9s} {'Share':>6s} {'Rail mA':>9s}")
    print(header)
    print("-" * len(header))
    for group in GROUPS:
        cells, internal, switching, leak, power = sums[group]
        if group == "SRAM macros, estimate":
            label = f"SRAM, {', '.join(f'{value:g}' for value in each)} mW added each"
            print(f"{label:24s} {len(added):7d} {'':9s} {'':9s} {'':8s} {power:9.3f} "
                  f"{100 * power / total:5.1f}% {power / VOLTS:9.2f}")
            continue
        print(f"{group:24s} {cells:7d} {internal:9.3f} {switching:9.3f} {leak:8.3f} {power:9.3f} "
              f"{100 * power / total:5.1f}% {power / VOLTS:9.2f}")
    print("-" * len(header))
    internal = sum(row[1] for row in sums.values())
    switching = sum(row[2] for row in sums.values())
    print(f"{'total':24s} {len(instances):7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {total:9.3f} "
          f"{100.0:5.1f}% {total / VOLTS:9.2f}")
    print()
    macro_leakage = sums["SRAM macros, Liberty"][3]
    print(f"Leakage is {leakage:.3f} mW ({100 * leakage / total:.1f}% of the total, {leakage / VOLTS:.2f} mA on each rail), "
          f"{macro_leakage:.3f} mW of it in the SRAM macros.")
    clock = sums["clock tree, buffers"][4] + sums["clock tree, gates"][4]
    macros = sums["SRAM macros, Liberty"][4] + sums["SRAM macros, estimate"][4]
    print(f"The clock tree takes {clock:.3f} mW and the SRAM macros {macros:.3f} mW.")
    if added:
        print(f"Each SRAM macro counts {macros / len(added):.3f} mW, of which "
              f"{sums['SRAM macros, estimate'][4] / len(added):.3f} mW is the estimate added by sign-off.")
    print()

    # THRESHOLD FLAVOURS
    # The logic cells' part of the power by flavour, from the cell name's suffix,
    # counted as the SLVT share is: without macros, fill, decap and taps.
    flavours = {}
    for name, cell, internal, switching, leak, power in instances:
        if is_macro(cell) or cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        flavour = re.search(r"_ASAP7_75t_(\w+)$", cell).group(1)
        count, watts, leaking = flavours.get(flavour, (0, 0.0, 0.0))
        flavours[flavour] = (count + 1, watts + power, leaking + leak)
    print(f"{'Flavour':8s} {'Cells':>7s} {'mW':>9s} {'Leakage':>8s} {'Share':>6s}")
    for flavour, (count, watts, leaking) in sorted(flavours.items()):
        print(f"{flavour:8s} {count:7d} {watts:9.3f} {leaking:8.3f} {100 * watts / total:5.1f}%")

def unit_of(name):
    top = name.split(".")[0].replace("\\", "")
    if top.startswith("gen_lane["):
        return "lanes"
    if top.startswith("u_"):
        return top
    return "top level"


# UNITS
# The standard cells' part by unit and by group, from the instance names, with the
# registers that take as much as one clocked in every cycle counted apart.
def unit_table(instances):
    rows = {}
    busy = {}
    for name, cell, internal, switching, leak, power in instances:
        group = group_of(name, cell)
        if group.startswith(("SRAM", "fill")):
            continue
        unit = "clock tree" if group.startswith("clock tree, buffers") else unit_of(name)
        row = rows.setdefault(unit, {})
        row[group] = row.get(group, 0.0) + power
        if group == "registers":
            count, watts, many, many_watts = busy.get(unit, (0, 0.0, 0, 0.0))
            heavy = power >= BUSY_REGISTER_MW
            busy[unit] = (count + 1, watts + power, many + heavy, many_watts + (power if heavy else 0.0))
    columns = ("registers", "clock tree, gates", "hold buffers", "spare cells", "other combinational", "clock tree, buffers")
    labels = ("Registers", "Gates", "Hold", "Spares", "Logic", "Tree")
    header = f"{'Unit':14s} " + " ".join(f"{label:>9s}" for label in labels) + f" {'Total':>9s} {'Regs':>6s} {'Busy':>6s} {'Busy mW':>8s}"
    print(f"Standard cells by unit, mW; busy registers take {1000 * BUSY_REGISTER_MW:.1f} uW or more")
    print(header)
    print("-" * len(header))
    for unit in sorted(rows, key=lambda unit: -sum(rows[unit].values())):
        row = rows[unit]
        count, watts, many, many_watts = busy.get(unit, (0, 0.0, 0, 0.0))
        print(f"{unit:14s} " + " ".join(f"{row.get(column, 0.0):9.3f}" for column in columns)
              + f" {sum(row.values()):9.3f} {count:6d} {many:6d} {many_watts:8.3f}")
    print()


BUSY_REGISTER_MW = 0.0009

main()
unit_table(read_instances(Path(sys.argv[1]) / "instances.tsv"))
