import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))

import liberty
import netlist as verilog


def main():
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = verilog.read(arguments.netlist)
    used = {instance.cell for instance in design.instances}
    connected = {instance.cell for instance in design.instances if instance.pins}
    cells = liberty.read_cells(arguments.liberty, used)

    # CELL KINDS
    # A cell without Liberty is a macro when an instance connects it, and a physical
    # cell otherwise. The cell models are written from this list.
    kinds = {}
    for name in sorted(used):
        if name in cells:
            kinds[name] = "clock_gate" if cells[name].clock_gate else "logic"
        else:
            kinds[name] = "macro" if name in connected else "empty"
    with open(arguments.out, "w") as listing:
        listing.writelines(f"{name} {kind}\n" for name, kind in kinds.items())

    counts = {}
    for kind in kinds.values():
        counts[kind] = counts.get(kind, 0) + 1
    print(f"{arguments.netlist}: {len(design.instances)} instances of {len(kinds)} cells ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) + ")")
    return 0


if __name__ == "__main__":
    sys.exit(main())
