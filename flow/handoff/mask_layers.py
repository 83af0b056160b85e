#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as xml

import klayout.db as db


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# KIT LAYER NAMES
# The names come from the layer properties file that the technology names, then
# from its LEF/DEF layer map for the layers that the DEF reader writes (DIEAREA).
def kit_names(technology_file):
    if not os.path.isfile(technology_file):
        fail(f"no technology file {technology_file}")
    technology = db.Technology()
    technology.load(technology_file)
    properties_file = os.path.join(os.path.dirname(technology_file), technology.layer_properties_file)
    names = {}
    try:
        tree = xml.parse(properties_file)
    except (OSError, xml.ParseError) as error:
        fail(f"cannot read the layer properties {properties_file}: {error}")
    for entry in tree.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name", "")).strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)

    options = technology.load_layout_options
    lefdef = options.lefdef_config
    for line in lefdef.layer_map.to_string().splitlines():
        mapping = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
        if mapping:
            names.setdefault((int(mapping.group(2)), int(mapping.group(3))), mapping.group(1))
    if not names:
        fail(f"no layer names in {properties_file}")
    return names


def mask_of(name):
    return re.split(r"[\s.]", name)[0]


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


# Texts are left out of a region, so label layers are compared as sets of
# strings at their places in the top cell.
def texts_of(layout, top, index):
    found = {}
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        key = (text.string, text.x, text.y)
        found[key] = found.get(key, 0) + 1
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the released merged layout")
    parser.add_argument("new", help="the merged layout of the metal-only change")
    parser.add_argument("--permitted", required=True, help="layers that the change may touch, a Tcl list (M2 V2 M3)")
    parser.add_argument("--output", required=True, help="table of layers (CSV)")
    parser.add_argument("--technology", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="name for a layer that the kit leaves unnamed")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    names = kit_names(arguments.technology)
    for given in arguments.name:
        named = re.fullmatch(r"(\d+)/(\d+)=(\S+)", given)
        if not named:
            fail(f"cannot read --name {given}")
        names[(int(named.group(1)), int(named.group(2)))] = named.group(3)

    permitted = arguments.permitted.replace("{", " ").replace("}", " ").split()
    known = {mask_of(name) for name in names.values()}
    for layer in permitted:
        if layer not in known:
            fail(f"permitted layer {layer} is not a layer of the kit")

    # TOP CELLS
    base, base_top = read_layout(arguments.base)
    new, new_top = read_layout(arguments.new)
    if base.dbu != new.dbu:
        fail(f"database units differ: {base.dbu} um in {arguments.base}, {new.dbu} um in {arguments.new}")
    if base_top.name != new_top.name:
        fail(f"top cells differ: {base_top.name} in {arguments.base}, {new_top.name} in {arguments.new}")
    if base_top.bbox() != new_top.bbox():
        fail(f"bounding boxes of {base_top.name} differ: {base_top.dbbox()} and {new_top.dbbox()} um")

    layers = {(info.layer, info.datatype) for layout in (base, new) for info in map(layout.get_info, layout.layer_indexes())}
    unnamed = sorted(layer for layer in layers if layer not in names)
    if unnamed:
        fail("no kit name for layers " + " ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))

    # COMPARISON
    # Both top cells are seen flat through their hierarchy, so cell and via names
    # may differ between the files. The deep mode keeps the work per cell.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for layer, datatype in sorted(layers):
        info = db.LayerInfo(layer, datatype)
        base_index = base.layer(info)
        new_index = new.layer(info)
        base_region = db.Region(base_top.begin_shapes_rec(base_index), store)
        new_region = db.Region(new_top.begin_shapes_rec(new_index), store)
        difference = base_region ^ new_region
        polygons = difference.count()
        area = difference.area() * base.dbu * base.dbu

        base_texts = texts_of(base, base_top, base_index)
        new_texts = texts_of(new, new_top, new_index)
        texts = sum(abs(base_texts.get(key, 0) - new_texts.get(key, 0)) for key in set(base_texts) | set(new_texts))

        name = names[(layer, datatype)]
        rows.append({
            "layer": f"{layer}/{datatype}",
            "name": name,
            "mask": mask_of(name),
            "base_shapes": base_region.count() + sum(base_texts.values()),
            "new_shapes": new_region.count() + sum(new_texts.values()),
            "differing_polygons": polygons,
            "differing_texts": texts,
            "differing_area_um2": f"{area:.6f}",
            "remake": "yes" if polygons or texts else "no",
        })

    # TABLE
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # SUMMARY
    changed = [row for row in rows if row["remake"] == "yes"]
    masks = []
    for row in changed:
        if row["mask"] not in masks:
            masks.append(row["mask"])
    print(f"Mask layers: {len(rows)} compared, {len(changed)} differ, in {time.time() - start:.0f} s")
    for row in changed:
        print(f"  {row['layer']} {row['name']}: {row['differing_polygons']} polygons, "
              f"{row['differing_texts']} texts, {float(row['differing_area_um2']):.4f} um2")
    print(f"Masks to remake: {' '.join(masks) or 'none'}")

    outside = [row for row in changed if row["mask"] not in permitted]
    for row in outside:
        print(f"FAIL {row['layer']} {row['name']} differs outside the permitted layers ({' '.join(permitted) or 'none'})")
    if outside:
        sys.exit(1)
    print(f"Mask list: PASS, every change lies on {' '.join(permitted) or 'no layer'}")


if __name__ == "__main__":
    main()
