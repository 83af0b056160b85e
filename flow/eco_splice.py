#!/usr/bin/env python3
import argparse
import re
import sys

NET = re.compile(r"^    - (\S+) ")


# NETS SECTION
# Each entry of the NETS section by name, as its lines, from '- NAME' to the
# line that ends in ';'.
def read_nets(path):
    with open(path) as text:
        lines = text.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    index = start + 1
    while index < end:
        match = NET.match(lines[index])
        if not match:
            raise SystemExit(f"{path}:{index + 1}: cannot read '{lines[index].rstrip()}'")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        entries[match.group(1)] = lines[first:index]
        order.append(match.group(1))
    return lines, start, end, entries, order


def connections(entry):
    head = "".join(entry).split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="the patched layout, with the changed nets unrouted")
    parser.add_argument("routes", help="the session that routed the changed nets alone")
    parser.add_argument("changed", help="the changed nets, one a line")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.changed) as listing:
        changed = [line.strip() for line in listing if line.strip()]
    lines, start, end, entries, order = read_nets(arguments.patched)
    _, _, _, routed, _ = read_nets(arguments.routes)

    # SPLICE
    # A changed net takes its entry from the routing session, which must have the
    # same connections and a route. Every other entry stays as it was.
    failures = []
    for name in changed:
        if name not in entries or name not in routed:
            failures.append(f"net {name} is missing from one of the layouts")
            continue
        if "+ ROUTED" in "".join(entries[name]):
            failures.append(f"net {name} still has its old wires in the patched layout")
        if "+ ROUTED" not in "".join(routed[name]):
            failures.append(f"net {name} has no route")
        if connections(entries[name]) != connections(routed[name]):
            failures.append(f"net {name} has other connections in the routing session")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    body = []
    for name in order:
        body.extend(routed[name] if name in changed else entries[name])
    with open(arguments.out, "w") as out:
        out.writelines(lines[:start + 1])
        out.writelines(body)
        out.writelines(lines[end:])
    print(f"ECO splice: {len(changed)} nets take their new routes, {len(order) - len(changed)} keep their wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
