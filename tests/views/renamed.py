#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys
import time

import klayout.db as db

# Lines in which the cell's name may stand, by the renamed file's type. The first
# pattern of a type with a declaration must be met at least once.
PLACES = {
    ".lef": [r"MACRO {name}", r"#.*", r"\s*FOREIGN {name} .*", r"END {name}"],
    ".v": [r"module {name}\b.*", r"\s*//.*"],
    ".spef": [r'\*DESIGN "{name}"'],
    ".lib": [r'\s*cell \("?{name}"?\) \{{', r"/\*.*\*/", r"library \({name}_\w+\) \{{"],
    ".sdc": [r"#.*"],
    ".tcl": [r"#.*"],
    ".csv": [],
}
DECLARED = {".lef", ".v", ".spef", ".lib"}
SHOWN = 5

faults = []


def name_pattern(name, suffixes):
    tails = "|".join(re.escape(f"_{suffix}") for suffix in suffixes)
    return re.compile(rf"(?<![\w$]){re.escape(name)}(?=(?:{tails})?(?![\w$]))")


# TEXT VIEWS
# The renamed file, with the new name mapped back, must equal the written one
# line for line, and every line that the rename changed must be one where the
# cell's name belongs.
def compare_text(original, renamed, old, new, suffixes):
    kind = os.path.splitext(renamed)[1]
    if kind not in PLACES:
        faults.append(f"{renamed}: no rule for {kind} files")
        return
    places = [re.compile(pattern.format(name=re.escape(new))) for pattern in PLACES[kind]]
    old_name, new_name = name_pattern(old, suffixes), name_pattern(new, suffixes)
    found = []
    changed = 0
    declared = 0
    try:
        with open(renamed, newline="") as ours, open(original, newline="") as theirs:
            for number, (line, written) in enumerate(itertools.zip_longest(ours, theirs), 1):
                if line is None or written is None:
                    found.append(f"{renamed} ends at line {number - 1}, {original} goes on" if line is None else f"{renamed} goes on past the end of {original} at line {number}")
                    break
                if new_name.search(written):
                    found.append(f"{original}:{number} already holds {new}, so it cannot be mapped back")
                    continue
                if old_name.search(line):
                    found.append(f"{renamed}:{number}: {old} is left: '{line.strip()}'")
                    continue
                if line == written:
                    continue
                changed += 1
                line, written = line.rstrip("\n"), written.rstrip("\n")
                if new_name.sub(old, line) != written:
                    found.append(f"{renamed}:{number}: '{line.strip()}' where {original} has '{written.strip()}'")
                elif not any(place.fullmatch(line) for place in places):
                    found.append(f"{renamed}:{number}: the name changed outside the cell's declaration and comments: '{line.strip()}'")
                elif kind in DECLARED and places[0].fullmatch(line):
                    declared += 1
    except OSError as error:
        faults.append(f"{error.filename}: {error.strerror}")
        return
    if kind in DECLARED and not declared:
        found.append(f"{renamed}: no line declares the cell {new}")
    faults.extend(found[:SHOWN])
    if len(found) > SHOWN:
        faults.append(f"{renamed}: {len(found) - SHOWN} more faults")
    print(f"{os.path.basename(renamed)}: {changed} lines renamed, {len(found)} faults, against {original}")


# LAYOUT
# Every layer of both files, each seen flat from its top cell, by XOR and by its
# texts. The other cells keep their names.
def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        faults.append(f"cannot read {path}: {str(error).splitlines()[0]}")
        return None, None
    tops = layout.top_cells()
    if len(tops) != 1:
        faults.append(f"{path} has {len(tops)} top cells, not one")
        return None, None
    return layout, tops[0]


def texts_of(top, index):
    found = {}
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        key = (text.string, text.x, text.y)
        found[key] = found.get(key, 0) + 1
        shapes.next()
    return found


def compare_layout(original, renamed, old, new, threads):
    start = time.time()
    base, base_top = read_layout(original)
    ours, our_top = read_layout(renamed)
    if base is None or ours is None:
        return
    if base_top.name != old or our_top.name != new:
        faults.append(f"top cells {base_top.name} in {original} and {our_top.name} in {renamed}, not {old} and {new}")
    if base.dbu != ours.dbu:
        faults.append(f"database units {base.dbu} and {ours.dbu} um")
    base_cells = {cell.name for cell in base.each_cell()} - {base_top.name}
    our_cells = {cell.name for cell in ours.each_cell()} - {our_top.name}
    if base_cells != our_cells:
        faults.append(f"other cells only in {original}: {sorted(base_cells - our_cells)[:SHOWN]}, only in {renamed}: {sorted(our_cells - base_cells)[:SHOWN]}")

    base_layers = {(info.layer, info.datatype) for info in map(base.get_info, base.layer_indexes())}
    our_layers = {(info.layer, info.datatype) for info in map(ours.get_info, ours.layer_indexes())}
    if base_layers != our_layers:
        faults.append(f"layers only in {original}: {sorted(base_layers - our_layers)}, only in {renamed}: {sorted(our_layers - base_layers)}")

    store = db.DeepShapeStore()
    store.threads = threads
    shapes = 0
    differing = 0
    for layer, datatype in sorted(base_layers & our_layers):
        info = db.LayerInfo(layer, datatype)
        base_index, our_index = base.layer(info), ours.layer(info)
        base_region = db.Region(base_top.begin_shapes_rec(base_index), store)
        our_region = db.Region(our_top.begin_shapes_rec(our_index), store)
        difference = base_region ^ our_region
        base_texts, our_texts = texts_of(base_top, base_index), texts_of(our_top, our_index)
        texts = sum(abs(base_texts.get(key, 0) - our_texts.get(key, 0)) for key in base_texts.keys() | our_texts.keys())
        shapes += base_region.count() + sum(base_texts.values())
        if difference.count() or texts:
            differing += 1
            box = difference.bbox()
            where = f", within {box.left * base.dbu:.3f} {box.bottom * base.dbu:.3f} {box.right * base.dbu:.3f} {box.top * base.dbu:.3f} um" if difference.count() else ""
            faults.append(f"layer {layer}/{datatype}: {difference.count()} polygons of XOR ({difference.area() * base.dbu ** 2:.6f} um2){where}, {texts} texts differ")
    print(f"{os.path.basename(renamed)}: top cell {base_top.name} to {our_top.name}, {len(base_cells)} other cells by the same names, "
          f"{len(base_layers & our_layers)} layers by XOR ({shapes} shapes), {differing} differ, in {time.time() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("pairs", nargs="*", metavar="WRITTEN RENAMED")
    parser.add_argument("--layout", nargs=2, metavar=("FINAL", "RENAMED"))
    parser.add_argument("--suffixes", default="", help="words that may follow the name in a longer name")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_intermixed_args()
    if len(arguments.pairs) % 2 or not (arguments.pairs or arguments.layout):
        faults.append(f"views come in pairs of the written and the renamed file, not {arguments.pairs}")

    if arguments.layout:
        compare_layout(*arguments.layout, arguments.old, arguments.new, arguments.threads)
    for original, renamed in zip(arguments.pairs[0::2], arguments.pairs[1::2]):
        compare_text(original, renamed, arguments.old, arguments.new, arguments.suffixes.split())

    for fault in faults:
        print(f"FAIL {fault}")
    print("RENAMED VIEWS FAIL" if faults else "RENAMED VIEWS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
