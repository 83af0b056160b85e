#!/usr/bin/env python3
"""Tabulate the nets across the lane bands' north edge and the overflow along it.

edge_crossings.py NETS.tsv CONGESTION.rpt [--edge Y] [--band UM] [--width UM]
                  [--forbid LABEL ...]

NETS.tsv comes from flow/edge_crossings.tcl. CONGESTION.rpt is the global route's
congestion report; its overflow (usage over capacity) is summed over the gcells within
--band um of the edge, by --width um in x. Every --forbid label that still ends a
crossing net fails the call (exit 1), so a move that should have taken a register
group off the edge is held to it. Scan links (a register's output to the next
register's scan input) are listed but are not data.
"""
import argparse
import collections
import re
import sys


def read_nets(path):
    edge = None
    rows = []
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                match = re.search(r"y = ([0-9.]+) um", line)
                if match:
                    edge = float(match.group(1))
                continue
            if line.startswith("net\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
            rows.append(fields)
    if edge is None:
        raise SystemExit(f"{path}: no edge line")
    return edge, rows


def read_overflow(path, edge, band, width):
    bins = collections.Counter()
    total = 0
    pattern = re.compile(r"usage:(\d+) congestion:(\d+)")
    box_pattern = re.compile(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)")
    overflow = None
    with open(path) as report:
        for line in report:
            match = pattern.search(line)
            if match:
                overflow = int(match.group(2))
                continue
            match = box_pattern.search(line)
            if match and overflow is not None:
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                total += overflow
                if y1 > edge - band and y0 < edge + band:
                    bins[int((x0 + x1) / 2 // width)] += overflow
                overflow = None
    return total, bins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets")
    parser.add_argument("congestion")
    parser.add_argument("--band", type=float, default=3.0)
    parser.add_argument("--width", type=float, default=10.0)
    parser.add_argument("--forbid", nargs="*", default=[])
    args = parser.parse_args()

    edge, rows = read_nets(args.nets)
    pairs = collections.Counter()
    for net, driver, side, loads, x in rows:
        pairs[(driver, side, loads)] += 1

    print(f"Nets across the edge at y = {edge:.3f} um: {len(rows)}")
    print()
    print("Driver                    Side     Loads across the edge        Nets")
    for (driver, side, loads), count in sorted(pairs.items(), key=lambda item: -item[1]):
        print(f"{driver:25s} {side:8s} {loads:28s} {count:5d}")

    total, bins = read_overflow(args.congestion, edge, args.band, args.width)
    print()
    print(f"Global route overflow: {total} in all, {sum(bins.values())} within "
          f"{args.band:g} um of the edge")
    print("x (um)     Overflow")
    for index in range(0, max(bins, default=0) + 1):
        low = index * args.width
        print(f"{low:4.0f}-{low + args.width:<4.0f}  {bins.get(index, 0):8d}")

    missed = 0
    for label in args.forbid:
        count = sum(1 for row in rows if label in (row[1], row[3]) and row[3] != "scan link")
        if count:
            print(f"FAIL: {count} nets across the edge end at {label}")
            missed += 1
    if args.forbid and not missed:
        print(f"No net across the edge ends at: {', '.join(args.forbid)}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
