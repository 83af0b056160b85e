import re
import sys

LIMIT = 0.32


def count(netlist):
    cells = 0
    slvt = 0
    for line in open(netlist):
        match = re.match(r"\s*(\w+_ASAP7_75t_(L|SL|R|SRAM))\s", line)
        if not match:
            continue
        if match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells += 1
        if match.group(2) == "SL":
            slvt += 1
    return cells, slvt


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_share.py NETLIST")
    cells, slvt = count(sys.argv[1])
    if cells == 0:
        sys.exit(f"vt_share: no standard cells in {sys.argv[1]}")
    share = slvt / cells
    print(f"SLVT share: {slvt} of {cells} cells, {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
    if share > LIMIT:
        sys.exit(1)


main()
