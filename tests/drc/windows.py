import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

# WINDOW GRID
# Sign-off's DRC runs the deck on clips of the layout, each a window of a grid of
# about 10 um squares over the die (8 columns by 16 rows at eight lanes, 8 by 14
# at four), widened by a margin. A clip keeps every shape that touches it, so
# rails and straps reach far beyond it; vias do not, and their extent gives the
# window.
WINDOW_UM = 10.0
VIA_LAYERS = [(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]
TOLERANCE_UM = 3.0   # under half a window in both grids


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    boxes = []
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes.append(region.bbox().to_dtype(layout.dbu))
    if not boxes:
        return None, f"{path}: no vias to place the window by"
    left = sorted(box.left for box in boxes)[len(boxes) // 2]
    right = sorted(box.right for box in boxes)[len(boxes) // 2]
    bottom = sorted(box.bottom for box in boxes)[len(boxes) // 2]
    top_edge = sorted(box.top for box in boxes)[len(boxes) // 2]
    grid = (math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM))
    width = die.width() / grid[0]
    height = die.height() / grid[1]
    centre_x = (left + right) / 2
    centre_y = (bottom + top_edge) / 2
    column = int(centre_x // width)
    row = int(centre_y // height)
    offset = max(abs(centre_x - (column + 0.5) * width), abs(centre_y - (row + 0.5) * height))
    if offset > TOLERANCE_UM:
        return None, f"{path}: window centre ({centre_x:.2f}, {centre_y:.2f}) is {offset:.2f} um off the grid"
    return (column, row, grid), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs, as LABEL=FOLDER")
    parser.add_argument("--output", required=True, help="table of windows (CSV)")
    arguments = parser.parse_args()

    covered = {}
    faults = []
    rows = []
    grids = set()
    for given in arguments.runs:
        label, _, folder = given.partition("=")
        paths = glob.glob(os.path.join(folder, "window*.gds"))
        if not paths:
            faults.append(f"{folder}: no window layouts")
            continue
        windows = []
        for path in sorted(paths, key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1))):
            window, fault = window_of(path)
            if fault:
                faults.append(fault)
                continue
            grids.add(window[2])
            window = window[:2]
            windows.append(window)
            covered.setdefault(window, label)
        new = sum(1 for window in windows if covered[window] == label)
        print(f"{label}: {len(windows)} windows, {new} not checked before")
        rows.append((label, windows))

    if len(grids) != 1:
        sys.exit(f"FAIL the draws give {len(grids)} window grids: {sorted(grids)}")
    COLUMNS, ROWS = grids.pop()
    with open(arguments.output, "w") as table:
        table.write("window,column,row,first_draw,draws\n")
        for row in range(ROWS):
            for column in range(COLUMNS):
                draws = [label for label, windows in rows if (column, row) in windows]
                table.write(f"{row * COLUMNS + column},{column},{row},{covered.get((column, row), '')},{' '.join(draws)}\n")

    missing = [(column, row) for row in range(ROWS) for column in range(COLUMNS) if (column, row) not in covered]
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"Windows: {len(covered)} of {COLUMNS * ROWS} checked, {len(missing)} left")
    if faults:
        sys.exit(1)
    if missing:
        print("left: " + " ".join(f"{row * COLUMNS + column}" for column, row in missing))
        sys.exit(1)
    print("DRC WINDOWS PASS")


if __name__ == "__main__":
    main()
