#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# A name is a whole word of letters, digits, _ and $. The old name is replaced
# where it stands alone and where it leads a Liberty library's name (NAME_SS) or
# a view's own file name (NAME_slices), and nowhere else.
def name_pattern(name, suffixes):
    tails = "|".join(re.escape(f"_{suffix}") for suffix in suffixes)
    return re.compile(rf"(?<![\w$]){re.escape(name)}(?=(?:{tails})?(?![\w$]))")


def rename_text(source, target, old, new, suffixes):
    with open(source, newline="") as handle:
        text = handle.read()
    if name_pattern(new, suffixes).search(text):
        fail(f"{source} already holds the name {new}")
    renamed, count = name_pattern(old, suffixes).subn(new, text)
    with open(target, "w", newline="") as handle:
        handle.write(renamed)
    return count


# Only the top cell is renamed. The writer's defaults are those of the layout
# merge that wrote the source.
def rename_layout(source, target, old, new):
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != old:
        fail(f"{source} has the top cells {[cell.name for cell in tops]}, not {old} alone")
    if layout.cell(new) is not None:
        fail(f"{source} already holds a cell {new}")
    tops[0].name = new
    layout.write(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--suffixes", default="", help="words that may follow the name in a longer name")
    arguments = parser.parse_args()
    if os.path.abspath(arguments.source) == os.path.abspath(arguments.target):
        fail("the renamed view would overwrite its source")

    if arguments.source.endswith(".gds"):
        rename_layout(arguments.source, arguments.target, arguments.old, arguments.new)
        print(f"Renamed: {arguments.target}, top cell {arguments.old} to {arguments.new}")
    else:
        count = rename_text(arguments.source, arguments.target, arguments.old, arguments.new, arguments.suffixes.split())
        print(f"Renamed: {arguments.target}, {arguments.old} to {arguments.new}, {count} found")


if __name__ == "__main__":
    main()
