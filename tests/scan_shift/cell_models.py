import argparse
import os
import re
import subprocess
import sys

import liberty


def clock_gate_model(cell):
    roles = cell.clock_gate
    if not roles.get("kind", "").startswith("latch_posedge") or "clock" not in roles or "out" not in roles:
        raise ValueError(f"{cell.name}: no model for clock gate kind '{roles.get('kind')}'")
    enables = [roles[role] for role in ("enable", "test") if role in roles]
    pins = [roles["clock"]] + enables + [roles["out"]]
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [f"  input {pin};" for pin in pins[:-1]]
    lines.append(f"  output {roles['out']};")
    lines.append("  reg enable_latch;")
    lines.append("")
    lines.append("  always_latch begin")
    lines.append(f"    if (!{roles['clock']}) begin")
    lines.append(f"      enable_latch = {' | '.join(enables)};")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append(f"  assign {roles['out']} = {roles['clock']} & enable_latch;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.add_argument("cells")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    kinds = {}
    with open(arguments.cells) as listing:
        for line in listing:
            name, kind = line.split()
            kinds[name] = kind

    given = set()
    for path in arguments.model:
        with open(path) as text:
            given.update(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))

    missing = [name for name, kind in kinds.items() if kind == "macro" and name not in given]
    if missing:
        print(f"FAIL no model for {' '.join(missing)}")
        return 1

    # LIBRARY CELLS
    # Yosys builds the logic and flops from the Liberty functions. It leaves the clock
    # gates out, since their state table has no function, so they are written here.
    library = sorted(name for name, kind in kinds.items() if kind not in ("macro", "empty", "clock_gate") and name not in given)
    commands = [f"read_liberty -ignore_miss_func {path}" for path in arguments.liberty]
    commands.append("select " + " ".join(library))
    commands.append(f"write_verilog -noattr -selected {arguments.out}.library")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("FAIL the Liberty models could not be written")
        return 1
    with open(f"{arguments.out}.library") as text:
        models = text.read()
    written = set(re.findall(r"^module\s+(\w+)", models, re.M))
    absent = [name for name in library if name not in written]
    if absent:
        print(f"FAIL no Liberty model for {' '.join(absent)}")
        return 1

    # CLOCK GATES AND EMPTY CELLS
    gates = [name for name, kind in kinds.items() if kind == "clock_gate" and name not in given]
    cells = liberty.read_cells(arguments.liberty, set(gates))
    for name in gates:
        models += clock_gate_model(cells[name])
    for name, kind in kinds.items():
        if kind == "empty" and name not in given:
            models += f"module {name} ();\nendmodule\n"

    with open(arguments.out, "w") as output:
        output.write(models)
    os.remove(f"{arguments.out}.library")
    print(f"cell models: {len(library)} from Liberty, {len(gates)} clock gates, {len(given)} given")
    return 0


if __name__ == "__main__":
    sys.exit(main())
