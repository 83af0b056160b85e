import argparse
import json
import sys


def read_design(path, problems):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        problems.append(f"{path} cannot be read: {error}")
        return None
    if not isinstance(design, dict):
        problems.append(f"{path} does not hold an object")
        return None
    return design


def parse_defines(words):
    defines = {}
    for word in words:
        name, equals, value = word.partition("=")
        if not name or not equals:
            raise SystemExit(f"DESIGN FILES FAIL: define '{word}' is not NAME=VALUE")
        defines[name] = value
    return defines


def describe(base_value, level_value):
    if isinstance(base_value, list) and isinstance(level_value, list):
        missing = [json.dumps(item) for item in base_value if item not in level_value]
        added = [json.dumps(item) for item in level_value if item not in base_value]
        if missing or added:
            return " ".join([f"lacks {item}" for item in missing] + [f"adds {item}" for item in added])
        return "same entries in another order"
    return f"{json.dumps(level_value)} against {json.dumps(base_value)}"


def compare(base_path, base, level_path, level, expected_defines):
    problems = []
    for key in sorted(set(base) | set(level)):
        if key == "defines":
            continue
        if key not in level:
            problems.append(f"{level_path} has no key '{key}'")
        elif key not in base:
            problems.append(f"{level_path} has key '{key}', which {base_path} does not")
        elif base[key] != level[key]:
            problems.append(f"'{key}' differs: {describe(base[key], level[key])}")

    defines = level.get("defines")
    if not isinstance(defines, dict):
        problems.append(f"{level_path} has no defines object")
    else:
        found = {name: str(value) for name, value in defines.items()}
        if found != expected_defines:
            shown = " ".join(f"{name}={value}" for name, value in sorted(found.items())) or "none"
            problems.append(f"{level_path} defines {shown}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare a level's design file with the base design file.")
    parser.add_argument("base")
    parser.add_argument("level")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE", required=True,
                        help="the level's only defines")
    options = parser.parse_args()
    expected = parse_defines(options.define)

    problems = []
    base = read_design(options.base, problems)
    level = read_design(options.level, problems)
    if base is not None and level is not None:
        problems += compare(options.base, base, options.level, level, expected)

    for problem in problems:
        print(f"DESIGN FILES FAIL: {problem}")
    if problems:
        return 1
    shown = " ".join(f"{name}={value}" for name, value in sorted(expected.items()))
    print(f"{options.level} equals {options.base} in {len(base) - ('defines' in base)} keys and defines {shown}")
    print("DESIGN FILES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
