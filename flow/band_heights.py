import re
import sys

LANE_UNITS = ("flagfish_lane", "flagfish_store", "flagfish_ingress")
MACRO = "fakeregfile_32x46"
ROW = 0.27


def module_areas(report):
    areas = {}
    instances = {}
    module = None
    for line in open(report):
        header = re.match(r"=== (.+?) ===", line)
        if header:
            module = header.group(1)
            if module == "design hierarchy":
                break
            continue
        submodule = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
        if submodule:
            instances[submodule.group(2)] = instances.get(submodule.group(2), 0) + int(submodule.group(1))
            continue
        cells = re.match(r"\s+\d+\s+([\d.]+)\s+(\S+)$", line)
        if module and cells and cells.group(2) not in ("cells", MACRO):
            areas[module] = areas.get(module, 0.0) + float(cells.group(1))
    units = {}
    for module, area in areas.items():
        unit = module.split("$")[0]
        units[unit] = units.get(unit, 0.0) + area * instances.get(module, 1)
    return units


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: band_heights.py UNIT_REPORT OUTLINE")
    report, outline = sys.argv[1:]
    figures = dict(line.split(None, 1) for line in open(outline) if line.strip())
    width, height = (float(value) for value in figures["core_um"].split())
    blocked = float(figures["lane_blocked_um2"])
    pitch = float(figures["macro_pitch_least_um"])
    slots = int(figures["macro_slots"])
    lanes = int(figures["lane_count"])
    areas = module_areas(report)
    lane = sum(area for unit, area in areas.items() if unit in LANE_UNITS)
    control = sum(area for unit, area in areas.items() if unit not in LANE_UNITS)
    for unit, area in sorted(areas.items()):
        band = "lane" if unit in LANE_UNITS else "control"
        print(f"{unit:24s} {band:8s} {area:10.1f} um2")

    # Equal utilization in both kinds of band, unless the lane bands then cannot
    # hold the centre of the top macro (or pair) at the closest macro pitch.
    utilization = (lane + control) / (width * height - blocked)
    even = control / utilization / width
    lane_least = (slots - 0.5) * pitch + ROW
    control_height = min(even, height - lane_least)
    control_height = int(control_height / ROW) * ROW
    lane_height = height - control_height
    print(f"lane units {lane:.1f} um2, control units {control:.1f} um2")
    print(f"equal utilization {100 * utilization:.1f}% needs a control band of {even:.2f} um")
    print(f"the macros need lane bands of {lane_least:.2f} um in all")
    print(f"control band {control_height:.2f} um at {100 * control / control_height / width:.1f}%, "
          f"lane bands {lane_height / lanes:.2f} um at {100 * lane / (lane_height * width - blocked):.1f}%")
    if not 0 < control_height < height:
        sys.exit("band_heights: no room for the lane bands")


main()
