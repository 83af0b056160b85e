import re

import pya

# INPUTS
# Given with -rd on the command line: def_file, lef_files, lane_count, core_margin
# and output.
lef_files = lef_files.split()
lane_count = int(lane_count)
core_margin = float(core_margin)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_fills = False
config.produce_lef_pins = False
config.produce_regions = True
config.region_layer = "REGION"
config.instance_property_name = "name"
config.pin_property_name = "pin"

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
dbu = design.dbu

# The reader keeps no size for an abstract without geometry, so the cell sizes
# come from the LEF files.
sizes = {}
for lef in lef_files:
    with open(lef) as text:
        for name, size_x, size_y in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text.read(), re.M | re.S):
            sizes[name] = pya.Box(0, 0, round(float(size_x) / dbu), round(float(size_y) / dbu))

# COLOURS
# Legend order, top to bottom. Cells that no unit owns get neutral colours.
groups = [
    ("u_ingress", "u_ingress", 0xE69F00),
    ("u_match", "u_match", 0x0072B2),
    ("u_pipe", "u_pipe", 0xD55E00),
    ("u_store", "u_store", 0xCC79A7),
    ("u_writeback", "u_writeback", 0x882255),
    ("u_regs", "u_regs", 0xF0E442),
    ("u_apb", "u_apb", 0x56B4E9),
    ("lane_even", "even lanes", 0xA6D28C),
    ("lane_odd", "odd lanes", 0x4E9A2E),
    ("clock", "clock tree", 0x333333),
    ("hold", "hold buffers", 0x8C8C8C),
    ("other", "other logic", 0xD2C3A5),
    ("spare", "spare cells", 0xE7298A),
    ("fill", "fill, decap, taps", 0xE8E8E8),
]
black = 0x000000
white = 0xFFFFFF
pin_colour = 0xC00000
cells = {key: pya.Region() for key, label, colour in groups}
counts = {key: 0 for key in cells}


def unit_of(name, master):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")) or name.startswith(("PHY_EDGE", "TAP_")):
        return "fill"
    if name.startswith("spare_"):
        return "spare"
    if name.startswith(("clkbuf_", "clock_level", "macro_clock")):
        return "clock"
    if name.startswith("hold"):
        return "hold"
    lane = re.match(r"gen_lane\[(\d+)\]\.u_lane\.", name)
    if lane:
        return "lane_odd" if int(lane.group(1)) % 2 else "lane_even"
    unit = name.split(".")[0]
    if unit in cells:
        return unit
    return "other"


# CELLS AND MACROS
# Cells are merged by group before drawing, because a filler is a fraction of a
# pixel wide and the viewer draws each such cell as a single dot.
macros = []
for inst in top.each_inst():
    name = inst.property("name")
    if name is None:                  # vias, which have no name
        continue
    name = name.replace("\\", "")
    master = inst.cell.name
    box = inst.trans * sizes[master]
    if sizes[master].height() > 10 / dbu:
        macros.append((name, box))
        continue
    unit = unit_of(name, master)
    cells[unit].insert(box)
    counts[unit] += 1

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
layers = {}
for number, key in enumerate(cells):
    layers[key] = picture.layer(number + 1, 0)
    canvas.shapes(layers[key]).insert(cells[key].merged())
macro_layer = picture.layer(100, 0)
pin_layer = picture.layer(101, 0)
line_layer = picture.layer(102, 0)
text_layer = picture.layer(103, 0)
text_size = round(2.4 / dbu)


def label(text, point, rotated=False, centered=False):
    shape = pya.Text(text, pya.Trans(pya.Trans.R90 if rotated else pya.Trans.R0, point.x, point.y))
    shape.size = text_size
    shape.halign = pya.HAlign.HAlignCenter if centered else pya.HAlign.HAlignLeft
    shape.valign = pya.VAlign.VAlignCenter
    canvas.shapes(text_layer).insert(shape)


for name, box in macros:
    canvas.shapes(macro_layer).insert(box)
    index = re.search(r"gen_macro\[(\d+)\]", name)
    label(f"SRAM {index.group(1)}" if index else name, box.center(), rotated=True, centered=True)

# OUTLINE AND BANDS
die = top.bbox()
margin = round(core_margin / dbu)
core = die.enlarged(-margin, -margin)
line_width = round(0.15 / dbu)
canvas.shapes(line_layer).insert(pya.Path([
    die.p1, pya.Point(die.left, die.top), die.p2, pya.Point(die.right, die.bottom), die.p1], line_width))

region_layer = design.find_layer(pya.LayerInfo("REGION"))
control_band = next(top.shapes(region_layer).each()).bbox()
lane_height = (control_band.bottom - core.bottom) / lane_count
for lane in range(lane_count + 1):
    y = round(core.bottom + lane * lane_height)
    canvas.shapes(line_layer).insert(pya.Path([pya.Point(core.left, y), pya.Point(core.right, y)], line_width))

band_x = die.right + round(3.5 / dbu)
label("control", pya.Point(band_x, control_band.center().y))
for lane in range(lane_count):
    label(f"lane {lane}", pya.Point(band_x, round(core.bottom + (lane + 0.5) * lane_height)))

# PINS
# A pin is a few tens of nanometres across, so each one is drawn as a bar that
# reaches out from its edge.
pin_length = round(2.0 / dbu)
pin_half_width = round(0.1 / dbu)
pin_count = 0
for index in design.layer_indexes():
    if not design.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        if shape.property("pin") in ("VDD", "VSS"):
            continue
        x, y = shape.bbox().center().x, shape.bbox().center().y
        distance = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distance, key=distance.get)
        if edge == "west":
            bar = pya.Box(die.left - pin_length, y - pin_half_width, die.left, y + pin_half_width)
        elif edge == "east":
            bar = pya.Box(die.right, y - pin_half_width, die.right + pin_length, y + pin_half_width)
        elif edge == "south":
            bar = pya.Box(x - pin_half_width, die.bottom - pin_length, x + pin_half_width, die.bottom)
        else:
            bar = pya.Box(x - pin_half_width, die.top, x + pin_half_width, die.top + pin_length)
        canvas.shapes(pin_layer).insert(bar)
        pin_count += 1

# LEGEND
entries = [(layers[key], text) for key, text, colour in groups]
entries += [(macro_layer, "SRAM macro"), (pin_layer, "signal pin")]
legend_x = band_x + round(14.0 / dbu)
swatch = round(3.0 / dbu)
step = round(4.6 / dbu)
y = die.top - swatch
for layer, text in entries:
    canvas.shapes(layer).insert(pya.Box(legend_x, y, legend_x + swatch, y + swatch))
    label(text, pya.Point(legend_x + swatch + round(1.5 / dbu), y + swatch // 2))
    y -= step

# RENDER
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()


def show(layer, fill, frame, width=1):
    node = pya.LayerPropertiesNode()
    info = picture.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


for key, text, colour in reversed(groups):
    show(layers[key], colour, colour)
show(macro_layer, white, black, width=2)
show(line_layer, black, black)
show(pin_layer, pin_colour, pin_colour)
show(text_layer, black, black)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")

# The text is not part of the bounding box, so the frame takes the longest
# legend line at about 0.8 of the text size for each character.
longest = max(len(text) for layer, text in entries)
frame = canvas.bbox().enlarged(round(1.0 / dbu), round(1.0 / dbu))
frame.right = legend_x + swatch + round(1.5 / dbu) + round(0.8 * text_size * longest) + round(1.0 / dbu)
height = 820
width = round(height * frame.width() / frame.height())
view.zoom_box(pya.DBox(frame.left * dbu, frame.bottom * dbu, frame.right * dbu, frame.top * dbu))
view.save_image(output, width, height)

summary = ", ".join(f"{key} {counts[key]}" for key in cells)
print(f"Picture: {width} x {height} px, {len(macros)} macros, {pin_count} pins, cells: {summary}")
