import json
import math
import re
import sys

SLACK_LIMIT_NS = 0.002
ARC_LIMIT_PS = 5.0
INTERFACES = {
    "ingress": ("in_",),
    "memory side": ("mem_",),
    "flush and completion": ("flush_", "cpl_"),
    "APB": ("apb_p",),
}
# Tap cells have layout and no timing view.
ALLOWED_WARNINGS = {"ORD-2011"}

faults = []


def lines_of(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        faults.append(f"{path}: {error.strerror}")
        return []


def number(text):
    if text == "INF":
        return math.inf
    value = float(text)
    return math.inf if abs(value) > 1e20 else value


def main():
    if len(sys.argv) != 6:
        print(f"FAIL the judge takes a check folder, a sign-off report, modes, corners and a configuration name, not {sys.argv[1:]}")
        print("VIEWS CHECK FAIL")
        return 1
    check, report_path, modes, corners, configuration = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4].split(), sys.argv[5]

    # SESSIONS
    sessions = {}
    for line in lines_of(f"{check}/status.txt"):
        found = re.fullmatch(r"session (\S+) (\d+)", line)
        if not found:
            faults.append(f"status.txt: unread line '{line}'")
            continue
        sessions[found.group(1)] = int(found.group(2))
    for name, code in sorted(sessions.items()):
        if code:
            faults.append(f"session {name} ended with {code}")
        if name == "layout":
            continue
        for line in lines_of(f"{check}/{name}.log"):
            code_found = re.match(r"\[(WARNING|ERROR) (\S+)\]", line)
            if code_found and (code_found.group(1) == "ERROR" or code_found.group(2) not in ALLOWED_WARNINGS) or line.startswith("Error"):
                faults.append(f"{name}.log: {line}")

    # LAYOUT
    layout = lines_of(f"{check}/layout.txt")
    for line in layout:
        if not re.match(r"(outline|pins|obstructions): |FAIL |LAYOUT VIEWS (PASS|FAIL)$", line):
            faults.append(f"layout.txt: unread line '{line}'")
        elif not line.startswith("LAYOUT VIEWS"):
            print(f"layout {line}")
    if "LAYOUT VIEWS PASS" not in layout:
        faults.append("layout: the abstract does not match the DEF")

    # SLACK
    # A report of the other grade would differ by the period in setup, so its
    # name is checked first to tell that fault apart.
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        if report.get("name") != configuration:
            faults.append(f"sign-off report {report_path} is of {report.get('name')}, not {configuration}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        faults.append(f"sign-off report {report_path}: {error}")
        figures = {}
    print(f"sign-off report: {report_path} ({configuration})")
    print(f"{'slack':34} {'views ns':>10} {'sign-off ns':>12} {'apart ps':>9}")
    for mode in modes:
        for corner in corners:
            found = {}
            for line in lines_of(f"{check}/timing_{mode}_{corner}.txt"):
                matched = re.fullmatch(r"(setup|hold)_slack_(\w+)_(\w+)_ns (-?[0-9.]+)", line)
                if not matched or matched.group(2) != mode or matched.group(3) != corner:
                    faults.append(f"timing_{mode}_{corner}.txt: unread line '{line}'")
                    continue
                found[f"{matched.group(1)}_slack_{mode}_{corner}_ns"] = float(matched.group(4))
            for check_name in ("setup", "hold"):
                key = f"{check_name}_slack_{mode}_{corner}_ns"
                if key not in found:
                    faults.append(f"no {key} from the views")
                    continue
                if key not in figures or not isinstance(figures[key], (int, float)):
                    faults.append(f"no {key} in the sign-off report")
                    continue
                apart = found[key] - figures[key]
                print(f"{key:34} {found[key]:10.6f} {figures[key]:12.6f} {1000 * apart:9.2f}")
                if abs(apart) > SLACK_LIMIT_NS:
                    faults.append(f"{key}: {1000 * apart:.2f} ps from sign-off")

    # ARCS
    print(f"{'arcs':30} {'ports':>6} {'setup ps':>9} {'hold ps':>8}  worst port")
    for corner in corners:
        sides = {}
        for side in ("netlist", "model"):
            ports = {}
            for line in lines_of(f"{check}/arcs_{side}_{corner}.txt"):
                matched = re.fullmatch(r"port (\S+) (input|output) (\S+) (\S+)", line)
                try:
                    ports[matched.group(1)] = (matched.group(2), number(matched.group(3)), number(matched.group(4)))
                except (AttributeError, ValueError):
                    faults.append(f"arcs_{side}_{corner}.txt: unread line '{line}'")
            sides[side] = ports
        netlist, model = sides["netlist"], sides["model"]
        for interface, prefixes in INTERFACES.items():
            names = sorted(name for name in netlist if name.startswith(prefixes))
            if not names:
                faults.append(f"{corner} {interface}: no ports")
                continue
            worst = {"setup": (0.0, ""), "hold": (0.0, "")}
            for name in names:
                if name not in model or model[name][0] != netlist[name][0]:
                    faults.append(f"{corner} {interface}: {name} is not a port of the model")
                    continue
                for index, check_name in ((1, "setup"), (2, "hold")):
                    ours, theirs = netlist[name][index], model[name][index]
                    if math.isinf(ours) or math.isinf(theirs):
                        if ours != theirs:
                            faults.append(f"{corner} {interface}: {name} {check_name} slack {theirs} in the model, {ours} in the netlist")
                        continue
                    apart = theirs - ours
                    if abs(apart) > abs(worst[check_name][0]):
                        worst[check_name] = (apart, name)
                    if abs(apart) > ARC_LIMIT_PS:
                        faults.append(f"{corner} {interface}: {name} {check_name} slack {apart:+.2f} ps in the model")
            label = f"{corner} {interface}"
            print(f"{label:30} {len(names):6} {worst['setup'][0]:+9.2f} {worst['hold'][0]:+8.2f}  {worst['setup'][1]} {worst['hold'][1]}")

    # SLICES
    for line in lines_of(f"{check}/slices.txt"):
        matched = re.fullmatch(r"slices (\d+) (\d+) (\d+)", line)
        if not matched:
            faults.append(f"slices.txt: unread line '{line}'")
            continue
        registers, fixed, moved = (int(value) for value in matched.groups())
        print(f"slices: {fixed} of {registers} lane pipeline registers fixed, {moved} moved")
        if not registers or fixed != registers or moved:
            faults.append(f"slices: {fixed} of {registers} fixed, {moved} moved")
    if not any(re.fullmatch(r"slices \d+ \d+ \d+", line) for line in lines_of(f"{check}/slices.txt")):
        faults.append("slices: no result")

    for fault in faults:
        print(f"FAIL {fault}")
    print("VIEWS CHECK FAIL" if faults else "VIEWS CHECK PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
