import os
import re
import sys
from decimal import Decimal
from pathlib import Path

STAGES = ("floorplan", "place_global", "spares", "place", "cts", "route", "eco", "final")
CONFIG = Path(__file__).resolve().parent / "config.tcl"
NM2_PER_UM2 = 1000 * 1000

# CAUSES
# Table order. Hold buffers that a stage not named here adds get rows of their own
# at the end.
CAUSES = (
    "scan flop swap",
    "taps and end caps",
    "port buffers",
    "clock tree buffers",
    "clock leaf levelling",
    "macro clock buffers",
    "timing repair",
    "tie cells",
    "spare cells",
    "hold buffers, cts",
    "hold buffers, route",
    "ECO hold buffers",
    "ECO leaf levelling",
    "ECO levelling sized up",
    "ECO other",
    "other",
)

PORT_BUFFER = re.compile(r"(input|output|port_buffer)\d+$")
CLOCK_BUFFER = re.compile(r"(clkbuf|clknet|cts)_")
LEVEL_BUFFER = re.compile(r"clock_level\d+$")
MACRO_CLOCK = re.compile(r"macro_clock(_level)?\d+$")
HOLD_NAME = re.compile(r"hold\d+$")
FLAVOUR = re.compile(r"_ASAP7_75t_\w+$")
REPAIR_NAME = re.compile(r"(rebuffer|split|remap|load_slew|clone|max_cap|max_length|wire)\d+$")


def is_filler(master):
    return master.startswith(("FILLER", "DECAP"))


def is_hold(name, master):
    return bool(HOLD_NAME.match(name)) or master.startswith("HB")


def clock_cause(name):
    if LEVEL_BUFFER.match(name):
        return "clock leaf levelling"
    if MACRO_CLOCK.match(name):
        return "macro clock buffers"
    if CLOCK_BUFFER.match(name):
        return "clock tree buffers"
    return None


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith("TAPCELL") or name.startswith(("TAP_", "PHY_EDGE_")):
        return "taps and end caps"
    if PORT_BUFFER.match(name):
        return "port buffers"
    clock = clock_cause(name)
    if clock:
        return clock
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    return None


def added_cause(stage, name, master):
    if stage == "eco":
        if LEVEL_BUFFER.match(name):
            return "ECO leaf levelling"
        return "ECO hold buffers" if is_hold(name, master) else "ECO other"
    kind = kind_of(name, master)
    if kind:
        return kind
    if is_hold(name, master):
        return f"hold buffers, {stage}"
    if REPAIR_NAME.match(name):
        return "timing repair"
    return "other"


# A removed cell is charged to what it was, so that each named kind nets out to
# what the routed design holds. Synthesized logic is removed only by repair.
def removed_cause(stage, name, master):
    if stage == "eco":
        return "ECO other"
    kind = kind_of(name, master)
    if kind:
        return kind
    if is_hold(name, master):
        return f"hold buffers, {stage}"
    return "timing repair"


def resized_cause(stage, name, old, new):
    if stage == "floorplan" and old.startswith("DFF") and new.startswith("SDF"):
        return "scan flop swap"
    if stage == "eco":
        if LEVEL_BUFFER.match(name):
            return "ECO levelling sized up"
        return "ECO hold buffers" if is_hold(name, new) else "ECO other"
    clock = clock_cause(name)
    if clock:
        return clock
    # Hold repair also turns buffers (port buffers among them) into delay cells.
    if is_hold(name, new):
        return f"hold buffers, {stage}"
    return "timing repair"


# INPUTS
def config_value(text, name):
    match = re.search(rf"^set {name} (.+)$", text, re.M)
    if not match:
        sys.exit(f"cell_growth: no '{name}' in {CONFIG}")
    return match.group(1).strip()


def read_config():
    text = CONFIG.read_text()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = config_value(text, "platform").replace("$::env(FLOW_HOME)", flow_home)
    listing = re.search(r"^set cell_lefs \[list(.*?)\]", text, re.M | re.S)
    if not listing:
        sys.exit(f"cell_growth: no cell_lefs in {CONFIG}")
    paths = listing.group(1).replace("\\\n", " ").split()
    tech = config_value(text, "tech_lef")
    margin = Decimal(config_value(text, "core_margin"))
    return [path.replace("$platform", platform) for path in [tech] + paths], margin


def lef_sizes(paths):
    areas = {}
    site_height = None
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M | re.S):
            areas[name] = int(Decimal(width) * 1000) * int(Decimal(height) * 1000)
        site = re.search(r"^SITE\s+\S+.*?^\s*SIZE\s+\S+\s+BY\s+(\S+)", text, re.M | re.S)
        if site and site_height is None:
            site_height = int(Decimal(site.group(1)) * 1000)
    return areas, site_height


def synth_cells(path, areas):
    cells = {}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    for line in open(path):
        match = instance.match(line)
        if not match or match.group(1) == "module":
            continue
        master, name = match.groups()
        if master not in areas:
            sys.exit(f"cell_growth: {path}: no LEF size for {master}")
        cells[name.lstrip("\\")] = master
    return cells


# Every stage DEF is written at 1000 units a micron, so its rows and the LEF sizes
# are kept in nm and nm2 and the totals add up exactly.
def def_cells(path):
    cells = {}
    rows = []
    die = None
    declared = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS") and line.split()[3] != "1000":
                sys.exit(f"cell_growth: {path} is not at 1000 units a micron")
            if line.startswith("DIEAREA "):
                fields = line.split()
                die = (int(fields[6]) - int(fields[2]), int(fields[7]) - int(fields[3]))
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((int(fields[3]), int(fields[4]), int(fields[7]) * int(fields[11])))
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif declared is not None:
                fields = line.split()
                if fields and fields[0] == "-":
                    cells[fields[1].replace("\\", "")] = fields[2]
    if declared is None or declared != len(cells):
        sys.exit(f"cell_growth: {path}: COMPONENTS declares {declared}, {len(cells)} read")
    return cells, rows, die


def core_box(rows, site_height):
    if not rows:
        sys.exit("cell_growth: the final DEF has no rows")
    left = min(x for x, _, _ in rows)
    bottom = min(y for _, y, _ in rows)
    right = max(x + width for x, _, width in rows)
    top = max(y for _, y, _ in rows) + site_height
    return right - left, top - bottom


# GROWTH BY CAUSE
def tally(stages, areas):
    growth = {cause: [0, 0, 0, 0] for cause in CAUSES}   # added, removed, resized, area in nm2
    by_stage = []
    threshold_only = 0
    for (_, before), (stage, after) in zip(stages, stages[1:]):
        before = {name: master for name, master in before.items() if not is_filler(master)}
        after = {name: master for name, master in after.items() if not is_filler(master)}
        missing = sorted({master for master in after.values() if master not in areas})
        if missing:
            sys.exit(f"cell_growth: {stage}: no LEF size for {', '.join(missing[:5])}")
        count = 0
        area = 0
        for name, master in after.items():
            old = before.get(name)
            if old is None:
                counts = growth.setdefault(added_cause(stage, name, master), [0, 0, 0, 0])
                counts[0] += 1
                counts[3] += areas[master]
                count += 1
                area += areas[master]
            elif old != master:
                counts = growth.setdefault(resized_cause(stage, name, old, master), [0, 0, 0, 0])
                counts[2] += 1
                counts[3] += areas[master] - areas[old]
                threshold_only += FLAVOUR.sub("", old) == FLAVOUR.sub("", master)
                area += areas[master] - areas[old]
        for name, master in before.items():
            if name not in after:
                counts = growth.setdefault(removed_cause(stage, name, master), [0, 0, 0, 0])
                counts[1] += 1
                counts[3] -= areas[master]
                count -= 1
                area -= areas[master]
        by_stage.append((stage, count, area))
    return growth, by_stage, threshold_only


def is_macro(master):
    return "_ASAP7_" not in master


def totals(cells, areas):
    standard = [master for master in cells.values() if not is_macro(master) and not is_filler(master)]
    macros = [master for master in cells.values() if is_macro(master)]
    return len(standard), sum(areas[master] for master in standard), len(macros), sum(areas[master] for master in macros)


def um2(nm2):
    return nm2 / NM2_PER_UM2


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_growth.py BUILD_FOLDER")
    folder = Path(sys.argv[1])
    inputs = [folder / "synth.v"] + [folder / f"{stage}.def" for stage in STAGES]
    absent = [str(path) for path in inputs if not path.is_file()]
    if absent:
        sys.exit(f"cell_growth: cannot read {', '.join(absent)}")

    paths, margin = read_config()
    areas, site_height = lef_sizes(paths)
    stages = [("synth", synth_cells(folder / "synth.v", areas))]
    if not stages[0][1]:
        sys.exit("cell_growth: no cells in synth.v")
    for stage in STAGES:
        cells, rows, die = def_cells(folder / f"{stage}.def")
        stages.append((stage, cells))
    width, height = core_box(rows, site_height)   # of final.def, the last one read
    core = width * height
    fillers = sum(1 for master in stages[-1][1].values() if is_filler(master))

    start_cells, start_area, macro_count, macro_area = totals(stages[0][1], areas)
    final_cells, final_area, final_macros, final_macro_area = totals(stages[-1][1], areas)
    growth, by_stage, threshold_only = tally(stages, areas)

    # TABLE
    print(f"Cell growth from {folder / 'synth.v'} to {folder / 'final.def'}")
    print(f"Core {width / 1000:.3f} x {height / 1000:.3f} um = {um2(core):,.2f} um2, the bounding box of the rows.")
    if die:
        trim = int(margin * 1000)
        from_die = (die[0] - 2 * trim) * (die[1] - 2 * trim)
        if from_die != core:
            print(f"Note that the die less the {margin} um margin gives {um2(from_die):,.2f} um2.")
    print(f"Filler and decap cells (FILLER*, DECAP*) are left out: {fillers:,} of them in final.def.")
    print(f"The {macro_count} SRAM macros ({um2(macro_area):,.1f} um2) count in the utilization at every step.")
    print()
    header = f"{'Cause':26s} {'Added':>7s} {'Removed':>8s} {'Resized':>8s} {'Area um2':>10s} {'Points':>7s}"
    print(header)
    print("-" * len(header))
    print(f"{'synthesized netlist':26s} {start_cells:7,d} {'':8s} {'':8s} {um2(start_area + macro_area):10,.1f} "
          f"{100 * (start_area + macro_area) / core:7.2f}")
    added = removed = area = 0
    for cause in growth:
        plus, minus, resized, change = growth[cause]
        if cause == "other" or plus or minus or resized:
            print(f"{cause:26s} {plus:7,d} {minus:8,d} {resized:8,d} {um2(change):+10,.1f} {100 * change / core:+7.2f}")
        added += plus
        removed += minus
        area += change
    print("-" * len(header))
    print(f"{'routed design':26s} {final_cells:7,d} {'':8s} {'':8s} {um2(final_area + final_macro_area):10,.1f} "
          f"{100 * (final_area + final_macro_area) / core:7.2f}")
    taps = growth["taps and end caps"][0] - growth["taps and end caps"][1]
    print(f"The routed design holds {final_cells - taps:,} cells without the taps and end caps.")
    print(f"A cell resized at two stages counts twice, and {threshold_only:,} resizes change the threshold voltage alone.")
    print()

    # BY STAGE
    print(f"{'Stage':14s} {'Cells':>8s} {'Area um2':>10s}")
    for stage, count, change in by_stage:
        print(f"{stage:14s} {count:+8,d} {um2(change):+10,.1f}")
    print()

    # RECONCILIATION
    cells_sum = start_cells + added - removed
    area_sum = start_area + area
    match = cells_sum == final_cells and area_sum == final_area and (macro_count, macro_area) == (final_macros, final_macro_area)
    print(f"check: {start_cells:,} + {added:,} - {removed:,} = {cells_sum:,} cells, "
          f"{um2(start_area):,.3f} {um2(area):+,.3f} = {um2(area_sum):,.3f} um2; "
          f"final.def holds {final_cells:,} cells, {um2(final_area):,.3f} um2 and {final_macros} macros: "
          f"{'PASS' if match else 'FAIL'}")
    if not match:
        sys.exit(1)


main()
