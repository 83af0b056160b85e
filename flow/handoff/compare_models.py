#!/usr/bin/env python3
"""Compare two Liberty timing models of the block, port group by port group.

compare_models.py OLD.lib NEW.lib [--groups NAME ...]

For each port group (a bus or a single pin, by the name before '['), and each kind of
arc (setup_rising, hold_rising, the clock-to-output delay), prints the largest value
over the group's pins, tables and both edges in each model, and the change. The values
are in the model's time unit (ps). Every named group must be found in both models, or
the call fails.
"""
import argparse
import collections
import re
import sys


def read_model(path):
    """{(group, kind): largest value} from a Liberty file."""
    worst = {}
    pin = None
    pin_depth = 0
    kind = None
    in_values = False
    depth = 0
    with open(path) as model:
        for line in model:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if match and pin is None:
                pin = match.group(1)
                pin_depth = depth
            if pin is not None:
                if re.match(r'\s*timing\s*\(\s*\)\s*\{', line):
                    kind = "delay"
                match = re.match(r'\s*timing_type\s*:\s*(\w+)', line)
                if match:
                    kind = match.group(1)
                if "values" in line:
                    in_values = True
                    line = line.split("values", 1)[1]
                if in_values and kind is not None:
                    for value in re.findall(r'-?[0-9]+(?:\.[0-9]*)?(?:e-?[0-9]+)?', line):
                        key = (pin.split("[")[0], kind)
                        number = float(value)
                        if key not in worst or number > worst[key]:
                            worst[key] = number
                if in_values and ");" in line:
                    in_values = False
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
                kind = None
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--groups", nargs="+", default=[])
    args = parser.parse_args()
    old = read_model(args.old)
    new = read_model(args.new)
    missing = 0
    print(f"{'Port group':18s} {'Arc':14s} {'Old (ps)':>10s} {'New (ps)':>10s} {'Change':>8s}")
    for group in args.groups:
        kinds = sorted({kind for (name, kind) in set(old) | set(new) if name == group})
        if not kinds:
            print(f"FAIL port group {group} is in neither model")
            missing += 1
            continue
        for kind in kinds:
            before = old.get((group, kind))
            after = new.get((group, kind))
            if before is None or after is None:
                print(f"FAIL port group {group} has {kind} in only one model")
                missing += 1
                continue
            print(f"{group:18s} {kind:14s} {before:10.1f} {after:10.1f} {after - before:+8.1f}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
