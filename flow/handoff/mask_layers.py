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


def layers_of(layout):
    return {(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())}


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
    parser.add_argument("base", help="merged layout of the last release")
    parser.add_argument("new", help="merged layout of this release")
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

    # TOP CELLS
    base, base_top = read_layout(arguments.base)
    new, new_top = read_layout(arguments.new)
    if base.dbu != new.dbu:
        fail(f"database units differ: {base.dbu} um in {arguments.base}, {new.dbu} um in {arguments.new}")
    print(f"Top cells: {base_top.name} {base_top.dbbox()} in the base, {new_top.name} {new_top.dbbox()} in the new layout")

    # LAYERS
    # Every layer must be drawn in both files. A layer that one of them lacks is
    # either a lost mask or a new one, and is reported before any comparison.
    base_layers = layers_of(base)
    new_layers = layers_of(new)
    layers = sorted(base_layers | new_layers)
    missing = [layer for layer in layers if layer not in base_layers or layer not in new_layers]
    for layer in missing:
        where = "the new layout" if layer in new_layers else "the base"
        print(f"FAIL layer {layer[0]}/{layer[1]} {names.get(layer, 'unnamed')} is drawn in {where} alone")
    if missing:
        sys.exit(1)
    unnamed = [layer for layer in layers if layer not in names]
    for layer in unnamed:
        print(f"Note: layer {layer[0]}/{layer[1]} has no name in the kit")

    # COMPARISON
    # Both top cells are seen flat through their hierarchy, so cell and via names
    # may differ between the files. The deep mode keeps the work per cell.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for layer, datatype in layers:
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

        name = names.get((layer, datatype), "unnamed")
        rows.append({
            "layer": f"{layer}/{datatype}",
            "name": name,
            "mask": mask_of(name),
            "base_shapes": base_region.count() + sum(base_texts.values()),
            "new_shapes": new_region.count() + sum(new_texts.values()),
            "differing_polygons": polygons,
            "differing_texts": texts,
            "differing_area_um2": f"{area:.6f}",
            "state": "differs" if polygons or texts else "equal",
        })
    if not rows:
        fail("no layers in either layout")

    # TABLE
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # SUMMARY
    equal = [row for row in rows if row["state"] == "equal"]
    masks = []
    for row in rows:
        if row["state"] == "differs" and row["mask"] not in masks:
            masks.append(row["mask"])
    print(f"Mask layers: {len(rows)} compared, {len(rows) - len(equal)} differ, {len(equal)} equal, in {time.time() - start:.0f} s")
    for row in equal:
        print(f"  equal: {row['layer']} {row['name']}, {row['new_shapes']} shapes")
    print(f"Masks that differ: {' '.join(masks) or 'none'}")
    if equal:
        print(f"Mask list: PASS, every layer compared, {len(equal)} equal to the base ("
              + ", ".join(f"{row['layer']} {row['name']}" for row in equal) + ")")
    else:
        print(f"Mask list: PASS, every layer compared and every one of the {len(rows)} differs from the base")


if __name__ == "__main__":
    main()
