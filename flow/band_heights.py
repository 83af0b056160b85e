import re
import sys

LANE_UNITS = ("flagfish_lane", "flagfish_store", "flagfish_ingress")
MACRO = "fakeregfile_32x46"


def module_areas(report):
    areas = {}
    module = None
    for line in open(report):
        header = re.match(r"=== (.+?) ===", line)
        if header:
            module = header.group(1).split("$")[0]
            if module == "design hierarchy":
                break
            continue
        cells = re.match(r"\s+\d+\s+([\d.]+)\s+(\S+)$", line)
        if module and cells and cells.group(2) != "cells":
            area = float(cells.group(1))
            if cells.group(2) == MACRO:
                continue
            areas[module] = areas.get(module, 0.0) + area
    return areas


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: band_heights.py UNIT_REPORT OUTLINE")
    report, outline = sys.argv[1:]
    figures = dict(line.split(None, 1) for line in open(outline) if line.strip())
    width, height = (float(value) for value in figures["core_um"].split())
    blocked = float(figures["lane_blocked_um2"])
    row = 0.27
    areas = module_areas(report)
    lane = sum(area for module, area in areas.items() if module in LANE_UNITS)
    control = sum(area for module, area in areas.items() if module not in LANE_UNITS)
    utilization = (lane + control) / (width * height - blocked)
    control_height = round(control / utilization / width / row) * row
    for module, area in sorted(areas.items()):
        band = "lane" if module in LANE_UNITS else "control"
        print(f"{module:24s} {band:8s} {area:10.1f} um2")
    print(f"lane units {lane:.1f} um2, control units {control:.1f} um2, cells over free core {100 * utilization:.1f}%")
    print(f"control band {control_height:.2f} um, lane bands {(height - control_height) / 8:.2f} um")
    if not 0 < control_height < height:
        sys.exit("band_heights: no room for the lane bands")


main()
