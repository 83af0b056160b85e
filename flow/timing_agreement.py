import json
import re
import sys

# The flow's final timing of one speed grade against sign-off's, mode by mode and
# corner by corner.
build, grade, report = sys.argv[1], sys.argv[2], sys.argv[3]
figures = json.load(open(report))["figures"]
corners = {"slow": "SS", "fast": "FF"}

print(f"{'mode':6} {'corner':6} {'check':6} {'flow ps':>9} {'sign-off ps':>12} {'difference':>11}")
worst = 0.0
for mode in ("func", "shift"):
    for corner, signoff_corner in corners.items():
        text = open(f"{build}/final_timing_{grade}_{mode}_{corner}.rpt").read()
        found = re.search(r"^final timing \w+ \w+ \w+: setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps", text, re.M)
        if not found:
            sys.exit(f"no summary line in final_timing_{grade}_{mode}_{corner}.rpt")
        for check, flow in zip(("setup", "hold"), found.groups()):
            signoff = figures[f"{check}_slack_{mode}_{signoff_corner}_ns"] * 1000
            difference = float(flow) - signoff
            worst = max(worst, abs(difference))
            print(f"{mode:6} {corner:6} {check:6} {float(flow):9.2f} {signoff:12.2f} {difference:+11.2f}")
print(f"largest difference {worst:.2f} ps")
