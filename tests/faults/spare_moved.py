import re
import sys

# ONE SPARE MOVED BY A SITE
# As a later legalization would leave it, which breaks the spare list that
# integration holds for metal-only fixes. The second argument names the spare,
# one of the eight-lane layout's unless given.
layout = sys.argv[1]
name = sys.argv[2] if len(sys.argv) > 2 else "spare_lane3_g1_xor_0"
with open(layout) as source:
    text = source.read()
place = re.compile(rf"(- {re.escape(name)} \S+ \+ FIXED \( )(\d+)( \d+ \))")
text, count = place.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}", text, count=1)
if count != 1:
    sys.exit(f"{layout}: no fixed spare {name}")
with open(layout, "w") as target:
    target.write(text)
print(f"fault: {name} moved east by one site")
