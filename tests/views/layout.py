"""Compare the hand-off abstract with the final DEF: outline, site, pins and supplies."""

import re
import sys

ORIENTED = {"N": lambda x, y: (x, y), "FN": lambda x, y: (-x, y), "S": lambda x, y: (-x, -y), "FS": lambda x, y: (x, -y)}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split("\n    - ")[0:]:
        entry = entry.strip().lstrip("- ")
        if not entry:
            continue
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        shapes = []
        for port in entry.split("+ PORT")[1:] if "+ PORT" in entry else [entry]:
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                raise ValueError(f"DEF pin {name} is not placed")
            x0, y0, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            if orient not in ORIENTED:
                raise ValueError(f"DEF pin {name} has orientation {orient}")
            for layer, a, b, c, d in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                (ax, ay), (cx, cy) = ORIENTED[orient](int(a), int(b)), ORIENTED[orient](int(c), int(d))
                shapes.append((layer, tuple(round(value / units, 4) for value in (x0 + min(ax, cx), y0 + min(ay, cy), x0 + max(ax, cx), y0 + max(ay, cy)))))
        pins[name] = {"direction": direction, "use": use, "shapes": sorted(shapes)}
    straps = {}
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for net in re.split(r"\n    - ", "\n" + special):
        name = net.split()[0] if net.strip() else ""
        for width, x1, y1, x2, y2 in re.findall(r"M8 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", net):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            xs, ys = sorted([int(x1), int(x2)]), sorted([int(y1), int(y2)])
            box = (xs[0] - half, ys[0], xs[1] + half, ys[1]) if xs[0] == xs[1] else (xs[0], ys[0] - half, xs[1], ys[1] + half)
            straps.setdefault(name, []).append(("M8", tuple(round(value / units, 4) for value in box)))
    return die, pins, straps


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    body = macro.group(2)
    size = [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", body).groups()]
    origin = re.search(r"ORIGIN (\S+) (\S+) ;", body)
    site = re.search(r"SITE (\S+) ;", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, tuple(round(float(value), 4) for value in found.groups())))
        direction = re.search(r"DIRECTION (\w+) ;", pin).group(1)
        use = re.search(r"USE (\w+) ;", pin)
        pins[name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    obstructions = {}
    layer = None
    for line in re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S).group(1).splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            obstructions[layer] = []
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found:
            obstructions[layer].append(tuple(float(value) for value in found.groups()))
    return macro.group(1), size, origin and [float(value) for value in origin.groups()], site and site.group(1), pins, obstructions


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    lef_path, def_path, top, site_name = sys.argv[1:5]
    die, def_pins, straps = read_def(def_path)
    name, size, origin, site, lef_pins, obstructions = read_lef(lef_path)
    faults = []

    # OUTLINE
    if name != top:
        faults.append(f"macro {name}, not {top}")
    if [round(value, 4) for value in size] != [round(die[2] - die[0], 4), round(die[3] - die[1], 4)] or origin != [0.0, 0.0]:
        faults.append(f"size {size} at origin {origin}, die {die}")
    if site != site_name:
        faults.append(f"site {site}, not {site_name}")
    print(f"outline: {size[0]} x {size[1]} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, site {site}")

    # PINS
    if set(lef_pins) != set(def_pins):
        faults.append(f"pins only in the LEF {sorted(set(lef_pins) - set(def_pins))[:5]}, only in the DEF {sorted(set(def_pins) - set(lef_pins))[:5]}")
    moved = 0
    off_edge = 0
    for pin, found in sorted(def_pins.items()):
        if pin not in lef_pins:
            continue
        expected = found["shapes"] + (straps.get(pin, []) if found["use"] in ("POWER", "GROUND") else [])
        if lef_pins[pin]["direction"] != found["direction"] or lef_pins[pin]["use"] != found["use"] or lef_pins[pin]["shapes"] != sorted(expected):
            moved += 1
            if moved <= 5:
                faults.append(f"pin {pin}: LEF {lef_pins[pin]['direction']} {lef_pins[pin]['shapes'][:2]}, DEF {found['direction']} {sorted(expected)[:2]}")
        if found["use"] == "SIGNAL":
            for layer, box in found["shapes"]:
                if not (box[0] <= die[0] or box[1] <= die[1] or box[2] >= die[2] or box[3] >= die[3]):
                    off_edge += 1
                    faults.append(f"pin {pin} is not on an edge: {layer} {box}")
    supplies = {pin: sorted({layer for layer, _ in found["shapes"]}) for pin, found in lef_pins.items() if found["use"] in ("POWER", "GROUND")}
    for pin, layers in supplies.items():
        if layers != ["M8", "M9"]:
            faults.append(f"supply pin {pin} on {layers}, not on M8 and M9")
    print(f"pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF, {moved} differ, {off_edge} off the edge; supplies {supplies}")

    # OBSTRUCTIONS
    if sorted(obstructions) != SIGNAL_LAYERS:
        faults.append(f"obstructions on {sorted(obstructions)}, not on M1 to M7")
    area = (die[2] - die[0]) * (die[3] - die[1])
    covered = []
    covering = 0
    for layer in SIGNAL_LAYERS:
        shares = sum((box[2] - box[0]) * (box[3] - box[1]) for box in obstructions.get(layer, [])) / area
        covered.append(f"{layer} {100 * shares:.2f}%")
        if shares < 0.98:
            faults.append(f"obstructions cover {100 * shares:.2f}% of {layer}")
        for pin, found in lef_pins.items():
            for pin_layer, box in found["shapes"]:
                if pin_layer == layer and any(overlaps(box, blocked) for blocked in obstructions.get(layer, [])):
                    covering += 1
    if covering:
        faults.append(f"{covering} pin shapes lie under obstructions")
    print(f"obstructions: {', '.join(covered)}; {covering} pin shapes under them")

    for fault in faults:
        print(f"FAIL {fault}")
    print("LAYOUT VIEWS FAIL" if faults else "LAYOUT VIEWS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
