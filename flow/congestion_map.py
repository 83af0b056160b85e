#!/usr/bin/env python3
"""Draw a global route congestion report as a picture.

congestion_map.py REPORT OUTPUT.ppm --die W H [--edge Y] [--title TEXT] [--scale PX]

Each gcell with overflow (usage over capacity) is drawn in red, darker the more it
overflows (full at 6 and over); the die is grey, and the lane bands' north edge, when
given, a black line. The picture is a plain PPM (convert makes it a PNG).
"""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--edge", type=float)
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    args = parser.parse_args()

    width = int(args.die[0] * args.scale) + 1
    height = int(args.die[1] * args.scale) + 1
    pixels = [[(235, 235, 235)] * width for _ in range(height)]
    overflow = None
    cells = 0
    with open(args.report) as report:
        for line in report:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                overflow = int(match.group(1))
                continue
            match = re.search(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", line)
            if match and overflow is not None:
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                shade = min(overflow, 6) / 6.0
                colour = (255, int(200 * (1 - shade)), int(200 * (1 - shade)))
                for y in range(int(y0 * args.scale), min(int(y1 * args.scale) + 1, height)):
                    for x in range(int(x0 * args.scale), min(int(x1 * args.scale) + 1, width)):
                        pixels[height - 1 - y][x] = colour
                cells += 1
                overflow = None
    if args.edge is not None:
        row = height - 1 - int(args.edge * args.scale)
        for x in range(width):
            pixels[row][x] = (0, 0, 0)
    with open(args.output, "w") as out:
        out.write(f"P3\n{width} {height}\n255\n")
        for row in pixels:
            out.write(" ".join(f"{r} {g} {b}" for r, g, b in row))
            out.write("\n")
    print(f"Congestion map: {cells} gcells over capacity, {width} x {height} px")


if __name__ == "__main__":
    main()
