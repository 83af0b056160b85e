#!/usr/bin/env python3
import json
import sys

# The patched copy's design.json names the copy's RTL and bench files, since the
# sign-off command and the make rules read every path from the project's root.
path, folder = sys.argv[1], sys.argv[2]
with open(path) as text:
    design = json.load(text)
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" if name.startswith(("rtl/", "tb/")) else name
                            for name in design["bench"]["files"]]
with open(path, "w") as text:
    json.dump(design, text, indent=2)
    text.write("\n")
