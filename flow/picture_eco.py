import re

import pya

# INPUTS
# Given with -rd on the command line: def_file, lef_files, patch_file, nets_file
# and output.
lef_files = lef_files.split()
margin_microns = 3.0

with open(nets_file) as text:
    changed = set(text.read().split())

# PATCH FILE
used_spares = {}
rewired = set()
tapped = set()
with open(patch_file) as text:
    for line in text:
        fields = line.split("#")[0].split()
        if not fields:
            continue
        kind, name = fields[0], fields[1]
        if kind == "spare":
            used_spares[name] = re.search(r"_([a-z]+\d*)_\d+$", name).group(1)
        else:
            rewired.add(name)
        for connection in fields[3:]:
            net = connection.split("=", 1)[1]
            if not net.startswith("eco_"):
                tapped.add(net)

# Drivers and loads of the tapped nets, from the NETS section of the DEF.
touched = set(rewired)
with open(def_file) as text:
    for line in text:
        if line.startswith("NETS"):
            break
    statement = None
    for line in text:
        if line.startswith("END NETS"):
            break
        fields = line.split()
        if len(fields) > 1 and fields[0] == "-":
            statement = line if fields[1].replace("\\", "") in tapped else None
        elif statement is not None:
            statement += line
        if statement is not None and ("+" in fields or line.rstrip().endswith(";")):
            head = statement.split(" + ")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst != "PIN":
                    touched.add(inst.replace("\\", ""))
            statement = None
touched -= set(used_spares)

# LAYOUT
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_routing = True
config.produce_special_routing = False
config.produce_via_geometry = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_fills = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_labels = False
config.instance_property_name = "name"
config.net_property_name = "net"

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
dbu = design.dbu

sizes = {}
for lef in lef_files:
    with open(lef) as text:
        for name, size_x, size_y in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text.read(), re.M | re.S):
            sizes[name] = pya.Box(0, 0, round(float(size_x) / dbu), round(float(size_y) / dbu))

# WIRES OF THE CHANGED NETS
metals = ["M1", "M2", "M3", "M4"]
wires = {metal: pya.Region() for metal in metals}
wire_counts = {metal: 0 for metal in metals}
points = set()
for index in design.layer_indexes():
    metal = design.get_info(index).name
    if metal not in wires:
        continue
    for shape in top.shapes(index).each():
        if shape.property("net") not in changed:
            continue
        wires[metal].insert(shape.polygon)
        wire_counts[metal] += 1
        if shape.is_path():
            points.update((metal, (point.x, point.y)) for point in shape.path.each_point())

# The reader puts no net name on a via, so a via belongs to a changed net when
# it sits on a point of that net's route on one of its own metals. Stacked vias
# join through the via below or above, hence the repeat.
via_metals = {}
for cell in design.each_cell():
    if cell.name.startswith("VIA"):
        via_metals[cell.cell_index()] = {design.get_info(index).name for index in design.layer_indexes()
                                         if not cell.shapes(index).is_empty()} & set(metals)
candidates = [(inst.trans.disp.x, inst.trans.disp.y, via_metals[inst.cell_index])
              for inst in top.each_inst() if inst.cell_index in via_metals and via_metals[inst.cell_index]]
vias = set()
growing = True
while growing:
    growing = False
    for x, y, layers in candidates:
        if (x, y) not in vias and any((metal, (x, y)) in points for metal in layers):
            vias.add((x, y))
            points.update((metal, (x, y)) for metal in layers)
            growing = True

# WINDOW
wiring = pya.Region()
for metal in metals:
    wiring += wires[metal]
if wiring.is_empty():
    raise RuntimeError("no wiring of the changed nets in " + def_file)
margin = round(margin_microns / dbu)
window = wiring.bbox().enlarged(margin, margin)

# One pixel in database units, from a picture of about 1180 pixels across the
# window, sets the size of every mark and label.
pixel = max(window.width(), window.height()) / 1180

# CELLS
cells = {"outline": [], "touched": [], "spare": []}
spares = []
for inst in top.each_inst():
    name = inst.property("name")
    if name is None:
        continue
    name = name.replace("\\", "")
    box = inst.trans * sizes[inst.cell.name]
    if not box.overlaps(window):
        continue
    if name in used_spares:
        cells["spare"].append(box)
        spares.append((name, used_spares[name], box))
    elif name in touched:
        cells["touched"].append(box)
    else:
        cells["outline"].append(box)
found = {name for name, kind, box in spares}
if found != set(used_spares):
    raise RuntimeError("spares outside the window: " + " ".join(sorted(set(used_spares) - found)))

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
layers = {key: picture.layer(number + 1, 0) for number, key in enumerate(["outline", "touched", "spare"])}
wire_layers = {metal: picture.layer(10 + number, 0) for number, metal in enumerate(metals)}
via_layer = picture.layer(20, 0)
box_layer = picture.layer(30, 0)
line_layer = picture.layer(31, 0)
text_layer = picture.layer(32, 0)

text_size = round(17 * pixel)
padding = round(4 * pixel)
line_width = round(1.2 * pixel)


# The main view and the enlarged group are drawn by the same step. Wires are 18
# to 24 nm wide, well under a pixel, so each is widened to about three pixels
# and each via is drawn as a square of four, whatever the magnification.
def draw(source, magnification, target):
    trans = pya.ICplxTrans(magnification, 0, False, target.x - magnification * source.left,
                           target.y - magnification * source.bottom)
    for key, boxes in cells.items():
        for box in boxes:
            if box.overlaps(source):
                canvas.shapes(layers[key]).insert((box & source).transformed(trans))
    widen = round(1.2 * pixel / magnification)
    clip = pya.Region(source)
    for metal in metals:
        canvas.shapes(wire_layers[metal]).insert((wires[metal].sized(widen).merged() & clip).transformed(trans))
    half = round(2 * pixel / magnification)
    for x, y in vias:
        square = pya.Box(x - half, y - half, x + half, y + half)
        if square.inside(source):
            canvas.shapes(via_layer).insert(square.transformed(trans))
    return trans


def text_width(text):
    return round(0.8 * text_size * len(text))


def label(text, point, align=pya.HAlign.HAlignLeft):
    shape = pya.Text(text, pya.Trans(point.x, point.y))
    shape.size = text_size
    shape.halign = align
    shape.valign = pya.VAlign.VAlignCenter
    canvas.shapes(text_layer).insert(shape)


def line(*corners):
    canvas.shapes(line_layer).insert(pya.Path(list(corners), line_width))


def frame(box):
    corners = [box.p1, pya.Point(box.left, box.top), box.p2, pya.Point(box.right, box.bottom), box.p1]
    canvas.shapes(line_layer).insert(pya.Path(corners, line_width))


# A row of boxed labels at the given height, ordered by x so that the leader
# lines do not cross, pushed apart where they would overlap and kept inside the
# bounds.
def label_row(items, bottom, bounds):
    gap = round(8 * pixel)
    items = sorted(items, key=lambda item: item[1].x)
    widths = [text_width(text) + 2 * padding for text, anchor in items]
    lefts = []
    for (text, anchor), width in zip(items, widths):
        left = anchor.x - width // 2
        if lefts:
            left = max(left, lefts[-1] + widths[len(lefts) - 1] + gap)
        lefts.append(left)
    shift = max(0, lefts[-1] + widths[-1] - bounds.right)
    shift = min(shift, lefts[0] - bounds.left)
    height = text_size + 2 * padding
    for (text, anchor), width, left in zip(items, widths, lefts):
        box = pya.Box(left - shift, bottom, left - shift + width, bottom + height)
        canvas.shapes(box_layer).insert(box)
        label(text, box.center(), pya.HAlign.HAlignCenter)
        end = box.bottom if anchor.y < box.bottom else box.top
        line(pya.Point(box.center().x, end), anchor)


# SPARE GROUPS
# Spares within 6 um of each other form a group. The largest group is too dense
# to read at the scale of the window, so it is framed there and drawn again,
# enlarged, under the window.
groups = []
for name, kind, box in sorted(spares, key=lambda item: item[2].center().x):
    for group in groups:
        if any(box.enlarged(round(6 / dbu), round(6 / dbu)).overlaps(other) for other_name, other_kind, other in group):
            group.append((name, kind, box))
            break
    else:
        groups.append([(name, kind, box)])
enlarged = max(groups, key=len)

draw(window, 1, window.p1)
for group in groups:
    if group is not enlarged:
        extent = pya.Box()
        for name, kind, box in group:
            extent += box
        items = [(kind, box.center()) for name, kind, box in group]
        label_row(items, extent.top + round(60 * pixel), window)

detail = pya.Box()
for name, kind, box in enlarged:
    detail += box
detail = detail.enlarged(round(0.8 / dbu), round(0.8 / dbu))
frame(detail)

# DETAIL AND LEGEND
# The legend stands in a column beside the enlarged group, and the group takes
# the rest of the width.
colours = {"M1": 0x17BECF, "M2": 0xE6550D, "M3": 0x3A5FCD, "M4": 0x2CA02C}
entries = [(layers["spare"], "used spare"), (layers["touched"], "logic on a changed net"),
           (layers["outline"], "other cell")]
entries += [(wire_layers[metal], metal) for metal in metals]
entries += [(via_layer, "via")]
swatch = round(14 * pixel)
step = round(30 * pixel)
legend_width = swatch + padding + max(text_width(text) for layer, text in entries)

caption_y = window.bottom - round(24 * pixel)
detail_top = window.bottom - round(40 * pixel)
detail_room = pya.Box(window.left, detail_top - round(330 * pixel), window.right - legend_width - round(40 * pixel), detail_top)
magnification = min(detail_room.width() / detail.width(), detail_room.height() / detail.height())
shown = pya.Box(detail_room.left, detail_top - round(magnification * detail.height()),
                detail_room.left + round(magnification * detail.width()), detail_top)
trans = draw(detail, magnification, shown.p1)
frame(shown)

prefix = enlarged[0][0]
for name, kind, box in enlarged:
    while not name.startswith(prefix):
        prefix = prefix[:-1]
label(f"{prefix.rstrip('_')}, framed above, enlarged {magnification:.1f} times", pya.Point(shown.left, caption_y))

middle = detail.center().y
above = [(kind, trans * box.center()) for name, kind, box in enlarged if box.center().y >= middle]
below = [(kind, trans * box.center()) for name, kind, box in enlarged if box.center().y < middle]
row_height = text_size + 2 * padding
if above:
    cells_top = max(box.transformed(trans).top for name, kind, box in enlarged)
    label_row(above, cells_top + round(30 * pixel), shown)
if below:
    cells_bottom = min(box.transformed(trans).bottom for name, kind, box in enlarged)
    label_row(below, cells_bottom - round(30 * pixel) - row_height, shown)

legend_x = shown.right + round(40 * pixel)
y = detail_top - step // 2
for layer, text in entries:
    canvas.shapes(layer).insert(pya.Box(legend_x, y - swatch // 2, legend_x + swatch, y + swatch // 2))
    label(text, pya.Point(legend_x + swatch + padding, y))
    y -= step

scale = round(5.0 / dbu)
tick = round(5 * pixel)
line(pya.Point(legend_x, y + tick), pya.Point(legend_x, y), pya.Point(legend_x + scale, y), pya.Point(legend_x + scale, y + tick))
label("5 um", pya.Point(legend_x + scale + padding, y))

# RENDER
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, pattern=0, width=1):
    node = pya.LayerPropertiesNode()
    info = picture.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Later layers are drawn on top.
white = 0xFFFFFF
black = 0x000000
show(layers["outline"], white, 0xCFCFCF, pattern=1)
show(layers["touched"], 0xFFD92F, 0xB8980A)
show(layers["spare"], 0xE7298A, 0xA01860)
for metal in metals:
    show(wire_layers[metal], colours[metal], colours[metal])
show(via_layer, black, black)
show(line_layer, black, black)
show(box_layer, white, black)
show(text_layer, black, black)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")

picture_box = pya.Box(window.left, min(shown.bottom, y) - round(12 * pixel), window.right, window.top)
scale_factor = min(1200 / picture_box.width(), 1200 / picture_box.height(), 1 / pixel)
width = round(picture_box.width() * scale_factor)
height = round(picture_box.height() * scale_factor)
view.zoom_box(pya.DBox(picture_box.left * dbu, picture_box.bottom * dbu, picture_box.right * dbu, picture_box.top * dbu))
view.save_image(output, width, height)

wire_summary = ", ".join(f"{metal} {wire_counts[metal]}" for metal in metals)
print(f"Picture: {width} x {height} px, window {window.width() * dbu:.1f} x {window.height() * dbu:.1f} um, "
      f"{len(changed)} nets, wires: {wire_summary}, {len(vias)} vias, {len(spares)} spares, {len(touched)} other cells")
