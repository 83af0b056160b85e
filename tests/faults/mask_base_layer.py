import sys

import klayout.db as db

# ONE SPARE MOVED BY A SITE
# A placement change in a metal-only release, which moves the base layers under
# the cell and so must fail the mask list.
path = sys.argv[1]
spare = "spare_lane3_g1_xor_0"
site = 0.054

layout = db.Layout()
layout.read(path)
top = layout.top_cell()
found = [instance for instance in top.each_inst() if instance.property(1) == spare]
if len(found) != 1:
    sys.exit(f"{path}: {len(found)} instances named {spare}, not one")
found[0].transform(db.Trans(round(site / layout.dbu), 0))
layout.write(path)
print(f"fault: {spare} moved east by one site")
