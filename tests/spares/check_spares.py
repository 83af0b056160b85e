#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import netlist as verilog  # noqa: E402

NAME = re.compile(r"^spare_(control|apb|lane\d+)_g(\d+)_(\w+)_(\d+)$")
# Spare cells as a share of the netlist's cells, the plan's bounds
SHARE_LIMITS = (0.01, 0.02)
ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


# PLAN
# The mix, the grid and the reach come from the flow's settings for the level in
# FLOW_LEVEL, which the plan's spare table gives. The eight-lane block leaves the
# west columns and the channel group unset, as the spare stage reads them.
def read_plan():
    script = """
source flow/config.tcl
if {![info exists spare_lane_west_columns]} {
  set spare_lane_west_columns 1
}
if {![info exists spare_channel_group]} {
  set spare_channel_group 0
}
puts [list $spare_mix $spare_tie_cells $spare_control_grid $spare_lane_columns $spare_reach \
  $control_band_height $lane_count $core_margin $core_width $core_height $tech_lef $cell_lefs \
  $spare_lane_west_columns $spare_channel_group]
"""
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    fields = tcl_list(text.strip())
    mix = tcl_list(fields[0])
    ties = tcl_list(fields[1])
    kinds = {}
    masters = {}
    for index in range(0, len(mix), 4):
        master, kind, count, tie = mix[index:index + 4]
        masters[kind] = (master, tie)
        for number in range(int(count)):
            kinds[f"{kind}_{number}"] = (master, tie)
    for index in range(0, len(ties), 2):
        kinds[f"tie_{ties[index]}_0"] = (ties[index + 1], None)
        masters[f"tie_{ties[index]}"] = (ties[index + 1], None)
    columns, rows = (int(value) for value in tcl_list(fields[2]))
    return {
        "kinds": kinds,
        "masters": masters,
        "control_groups": columns * rows,
        "lane_groups": int(fields[12]) + int(fields[13]) + int(fields[3]),
        "reach": float(fields[4]),
        "control_height": float(fields[5]),
        "lanes": int(fields[6]),
        "core": (float(fields[7]), float(fields[7]), float(fields[7]) + float(fields[8]), float(fields[7]) + float(fields[9])),
        "lefs": [fields[10]] + tcl_list(fields[11]),
    }


def tcl_list(text):
    items = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            if depth:
                current += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth:
                current += character
        elif character.isspace() and not depth:
            if current:
                items.append(current)
            current = ""
        else:
            current += character
    if current:
        items.append(current)
    return items


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    master["pins"].pop(pin, None)
                    pin = None
    return masters


# DEF
def read_def(path):
    components = {}
    units = None
    with open(path) as text:
        body = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", body).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", body, re.S | re.M)
    if section is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
        if status in (None, "UNPLACED"):
            components[name] = (words[2], None, None, None, status)
            continue
        at = words.index(status)
        x = int(words[at + 2]) / units
        y = int(words[at + 3]) / units
        components[name] = (words[2], x, y, words[at + 5], status)
    return components


# PATCH
def read_patch(path):
    lines = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] not in ("spare", "rewire") or len(words) < 4:
                lines.append((where, None, None, None, {}, [f"{where}: cannot read '{line.strip()}'"]))
                continue
            pins = {}
            errors = []
            for word in words[3:]:
                pin, equals, net = word.partition("=")
                if not equals or not pin or not net:
                    errors.append(f"{where}: cannot read '{word}'")
                elif pin in pins:
                    errors.append(f"{where}: pin {pin} is given twice")
                else:
                    pins[pin] = net
            lines.append((where, words[0], words[1].replace("\\", ""), words[2], pins, errors))
    return lines


def band_of(plan, y):
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    control_y0 = core_y1 - plan["control_height"]
    if y >= control_y0 - 1e-6:
        return "control"
    lane_height = (control_y0 - core_y0) / plan["lanes"]
    return f"lane{int((y - core_y0 + 1e-6) // lane_height)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("inserted")
    parser.add_argument("--report")
    parser.add_argument("--patch", help="the spare patch of a metal-only ECO")
    arguments = parser.parse_args()

    plan = read_plan()
    masters = read_lef(plan["lefs"])
    design = verilog.read(arguments.netlist)
    components = read_def(arguments.def_file)
    faults = []
    inserted = {}
    with open(arguments.inserted) as text:
        for line in text:
            words = line.split()
            if words:
                inserted[words[0]] = (words[1], float(words[2]), float(words[3]), ORIENT[words[4]], words[5])

    # NAMES AND CELLS
    # The APB groups hold flops and a low tie alone, as many as the spare stage
    # recorded.
    spares = {}
    for instance in design.instances:
        name = instance.name.lstrip("\\").replace("\\", "")
        match = NAME.match(name)
        if not match:
            continue
        band, group, kind, number = match.groups()
        spares[name] = instance
        if band == "apb":
            allowed = kind == "dff" or f"{kind}_{number}" == "tie_lo_0"
            expected = plan["masters"][kind] if allowed else None
        else:
            expected = plan["kinds"].get(f"{kind}_{number}")
        if expected is None:
            faults.append(f"{name}: no spare of kind {kind}_{number} in the plan")
        elif instance.cell != expected[0]:
            faults.append(f"{name} is {instance.cell}, not {expected[0]}")
    expected_names = set()
    for band in ["control"] + [f"lane{lane}" for lane in range(plan["lanes"])]:
        groups = plan["control_groups"] if band == "control" else plan["lane_groups"]
        for group in range(groups):
            for kind in plan["kinds"]:
                expected_names.add(f"spare_{band}_g{group:02d}_{kind}" if band == "control" else f"spare_{band}_g{group}_{kind}")
    expected_names.update(name for name in inserted if name.startswith("spare_apb_"))
    apb_groups = {}
    for name in spares:
        band, group, kind, number = NAME.match(name).groups()
        if band == "apb":
            apb_groups.setdefault(group, set()).add(kind)
    expected_names.update(f"spare_apb_g{group}_tie_lo_0" for group in apb_groups)
    if not any("dff" in kinds for kinds in apb_groups.values()):
        faults.append("no spare flop on apb_clk")
    for name in sorted(expected_names - set(spares)):
        faults.append(f"{name} is missing from the netlist")
    for name in sorted(set(spares) - expected_names):
        faults.append(f"{name} is not in the plan")

    # PATCH
    # Used spares and rewired cells as the patch gives them. A used spare keeps
    # its insertion on every pin that the patch does not name.
    used = {}
    rewired = {}
    instances = {instance.name.lstrip("\\").replace("\\", ""): index for index, instance in enumerate(design.instances)}
    if arguments.patch:
        for where, action, name, cell, pins, errors in read_patch(arguments.patch):
            faults += errors
            if action is None:
                continue
            if action == "spare" and not NAME.match(name):
                faults.append(f"{where}: {name} is not a spare")
                continue
            if action == "spare" and name not in spares:
                faults.append(f"{where}: spare {name} is not in the netlist")
                continue
            if action == "rewire" and NAME.match(name):
                faults.append(f"{where}: {name} is a spare, so it takes a spare line")
                continue
            if action == "rewire" and name not in instances:
                faults.append(f"{where}: {name} is not in the netlist")
                continue
            if name in used or name in rewired:
                faults.append(f"{where}: {name} is patched twice")
                continue
            actual = design.instances[instances[name]].cell
            if cell != actual:
                faults.append(f"{where}: {name} is {actual} in the netlist, not {cell}")
            for pin in sorted(set(pins) - set(masters.get(actual, {}).get("pins", {}))):
                faults.append(f"{where}: {actual} has no pin {pin}")
            (used if action == "spare" else rewired)[name] = (where, pins)

    # CONNECTIONS
    # Every free spare input reads a tie cell of its own group, the flops' clocks
    # reach core_clk through clock buffers alone, and no free spare output is read.
    aliases = {}
    for left, right in design.assigns:
        aliases[left] = right
    drivers = {}
    driven_twice = set()
    loads = {}
    for index, instance in enumerate(design.instances):
        pins = masters.get(instance.cell, {}).get("pins", {})
        for pin, bits in instance.pins.items():
            for bit in bits:
                bit = aliases.get(bit, bit)
                if pins.get(pin) == "OUTPUT":
                    if bit in drivers:
                        driven_twice.add(bit)
                    drivers[bit] = (index, pin)
                else:
                    loads.setdefault(bit, []).append((index, pin))
    input_bits = set()
    for port in design.ports:
        if design.directions[port] == "output":
            for bit in design.port_bits(port):
                loads.setdefault(aliases.get(bit, bit), []).append((None, port))
        elif design.directions[port] == "input":
            input_bits.update(aliases.get(bit, bit) for bit in design.port_bits(port))

    def clock_source(bit):
        for _ in range(64):
            if bit in ("core_clk", "apb_clk"):
                return bit
            if bit not in drivers:
                return f"undriven net {bit}"
            index, pin = drivers[bit]
            instance = design.instances[index]
            if not instance.cell.startswith(("BUF", "INV", "CKINV")):
                return f"{instance.name.lstrip(chr(92))} ({instance.cell})"
            bit = aliases.get(instance.pins["A"][0], instance.pins["A"][0])
        return "a loop"

    def plain(bit):
        return bit.lstrip("\\").replace("\\", "") if bit else bit

    def cell_name(index):
        return design.instances[index].name.lstrip("\\").replace("\\", "")

    # Patched pins
    # The named net on every listed pin, a single driver on each net that a patch
    # output drives, and a reader on every net that a used spare drives.
    for name, (where, listed) in sorted(used.items()) + sorted(rewired.items()):
        instance = design.instances[instances[name]]
        directions = masters.get(instance.cell, {}).get("pins", {})
        for pin, net in sorted(listed.items()):
            if pin not in directions:
                continue
            bits = instance.pins.get(pin, [])
            bit = aliases.get(bits[0], bits[0]) if bits else None
            if bit is None:
                faults.append(f"{name}/{pin} is open, the patch connects it to {net}")
                continue
            if plain(bit) != plain(aliases.get("\\" + net, aliases.get(net, net))):
                faults.append(f"{name}/{pin} is on {plain(bit)}, the patch connects it to {net}")
                continue
            if directions[pin] == "OUTPUT":
                if bit in driven_twice:
                    faults.append(f"{name}/{pin} drives {net}, which has another driver")
                if name in used and not loads.get(bit):
                    faults.append(f"{name}/{pin} drives {net}, which nothing reads")
            elif bit not in drivers and bit not in input_bits:
                faults.append(f"{name}/{pin} reads {net}, which nothing drives")

    # Spare pins
    for name, instance in sorted(spares.items()):
        band, number, kind, copy = NAME.match(name).groups()
        group = f"spare_{band}_g{number}"
        pins = masters[instance.cell]["pins"]
        listed = used.get(name, (None, {}))[1]
        for pin, direction in sorted(pins.items()):
            if pin in listed:
                continue
            bits = instance.pins.get(pin, [])
            bit = aliases.get(bits[0], bits[0]) if bits else None
            if direction == "INPUT" and pin == "CLK":
                clock = "apb_clk" if band == "apb" else "core_clk"
                source = clock_source(bit) if bit else "no net"
                if source != clock:
                    faults.append(f"{name}/CLK is not clocked by {clock} ({source})")
            elif direction == "INPUT":
                if bit is None or bit not in drivers:
                    faults.append(f"{name}/{pin} is not tied")
                    continue
                driver = cell_name(drivers[bit][0])
                if not driver.startswith(group + "_tie_"):
                    faults.append(f"{name}/{pin} is driven by {driver}, not a tie cell of its group")
                    continue
                tie = plan["kinds"].get(f"{kind}_{copy}", (None, None))[1]
                if name in used and tie and driver != f"{group}_tie_{tie}_0":
                    faults.append(f"{name}/{pin} is on {driver}, inserted on {group}_tie_{tie}_0")
            elif direction == "OUTPUT" and bit is not None:
                for index, reader_pin in loads.get(bit, []):
                    reader = reader_pin if index is None else cell_name(index)
                    if "_tie_" in name and index is not None and reader.startswith(group + "_"):
                        continue
                    where = reader if index is None else f"{reader}/{reader_pin}"
                    faults.append(f"{name}/{pin} is read by {where}")

    # PLACES
    # Names, cells, places and orientations as at insertion, fixed, in the band
    # that the name gives (the control band for the APB groups). Used spares keep
    # their places too.
    placed_spares = {name for name in components if NAME.match(name)}
    for name in sorted(set(inserted) - placed_spares):
        faults.append(f"{name} was inserted but is not in the layout")
    for name in sorted(placed_spares - set(inserted)):
        faults.append(f"{name} is in the layout but was not inserted")
    for name in sorted(set(inserted) & placed_spares):
        cell, x, y, orient, band = inserted[name]
        placed = components[name]
        if placed[0] != cell:
            faults.append(f"{name} is {placed[0]} in the layout, inserted as {cell}")
        if placed[1] is None or abs(placed[1] - x) > 1e-4 or abs(placed[2] - y) > 1e-4 or placed[3] != orient:
            faults.append(f"{name} moved from ({x:.3f}, {y:.3f}) {orient} to ({placed[1]}, {placed[2]}) {placed[3]}")
        elif placed[4] != "FIXED":
            faults.append(f"{name} is {placed[4]}, not fixed")
        elif band_of(plan, y) != band or NAME.match(name).group(1).replace("apb", "control") != band:
            faults.append(f"{name} lies in band {band_of(plan, y)}, not {band}")

    # REACH
    # The limit holds over the free spares. A used spare flop is a functional
    # register, so it needs free spares in reach as well. The APB groups count
    # for the apb_clk registers alone, as kinds of their own.
    def centre(name):
        cell, x, y, orient, status = components[name]
        width, height = masters[cell]["size"]
        return x + width / 2, y + height / 2

    all_places = {}
    free_places = {}
    for name in placed_spares:
        band, number, kind, copy = NAME.match(name).groups()
        kind = f"apb_{kind}" if band == "apb" else kind
        all_places.setdefault(kind, []).append(centre(name))
        free_places.setdefault(kind, [])
        if name not in used:
            free_places[kind].append(centre(name))
    registers = [name for name, entry in components.items()
                 if entry[1] is not None and (entry[0].startswith("SDFH") or (name in used and entry[0].startswith("DFF")))]
    if not registers:
        faults.append("no registers found in the layout")
    apb_registers = []
    for name in registers:
        if name in instances:
            bits = design.instances[instances[name]].pins.get("CLK", [])
            if bits and clock_source(aliases.get(bits[0], bits[0])) == "apb_clk":
                apb_registers.append(name)
    if not apb_registers:
        faults.append("no apb_clk registers found in the layout")

    def worst_reach(places, kind):
        worst = (0.0, None)
        for register in apb_registers if kind.startswith("apb_") else registers:
            x, y = centre(register)
            nearest = min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in places)
            if nearest > worst[0]:
                worst = (nearest, register)
        return worst

    # The plan's reach belongs to the spares as inserted, so it is held over all of
    # them. Once a patch has used some, the reach over the free ones is what the
    # next patch can count on; it is given, and may exceed the plan's.
    reach = {kind: worst_reach(places, kind) for kind, places in sorted(all_places.items())}
    for kind, (distance, register) in reach.items():
        if distance > plan["reach"]:
            faults.append(f"reach of {kind} is {distance:.1f} um at {register}, over {plan['reach']:.1f} um")
    free_reach = {}
    for kind, places in sorted(free_places.items()):
        if not places:
            faults.append(f"no free spare of kind {kind} is left")
            continue
        free_reach[kind] = reach[kind] if len(places) == len(all_places[kind]) else worst_reach(places, kind)

    # SHARE
    share = len(spares) / len(design.instances)
    if not SHARE_LIMITS[0] <= share <= SHARE_LIMITS[1]:
        faults.append(f"spares are {100 * share:.2f}% of the cells, outside {100 * SHARE_LIMITS[0]:.0f} to {100 * SHARE_LIMITS[1]:.0f}%")

    # REPORT
    counts = {}
    for name in spares:
        band = NAME.match(name).group(1)
        counts[band] = counts.get(band, 0) + 1
    lines = [f"spares: {len(spares)} cells, " + ", ".join(f"{band} {count}" for band, count in sorted(counts.items())),
             f"share: {100 * share:.2f}% of {len(design.instances)} cells (limits {100 * SHARE_LIMITS[0]:.0f} to {100 * SHARE_LIMITS[1]:.0f}%), "
             f"{len(apb_registers)} registers on apb_clk"]
    if arguments.patch:
        plural = "" if len(rewired) == 1 else "s"
        lines.append(f"patch: {len(used)} spares used, {len(spares) - len(used)} free, {len(rewired)} rewired cell{plural}")
        lines += [f"reach {kind}: {distance:.1f} um (limit {plan['reach']:.1f}) at {register}, "
                  f"{free_reach[kind][0]:.1f} um over free spares at {free_reach[kind][1]}"
                  for kind, (distance, register) in sorted(reach.items()) if kind in free_reach]
    else:
        lines += [f"reach {kind}: {distance:.1f} um (limit {plan['reach']:.1f}) at {register}"
                  for kind, (distance, register) in sorted(reach.items())]
    if arguments.report:
        with open(arguments.report, "w") as report:
            json.dump({"cells": len(spares), "bands": counts, "share": round(share, 5),
                       "used": len(used), "free": len(spares) - len(used), "rewired": len(rewired),
                       "reach_um": {kind: round(distance, 2) for kind, (distance, register) in reach.items()},
                       "reach_free_um": {kind: round(distance, 2) for kind, (distance, register) in free_reach.items()},
                       "faults": faults}, report, indent=2)
    print("\n".join(lines))
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print("SPARES FAIL" if faults else "SPARES PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
