import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: floorplan_picture.py LAYOUT.def WIDTH OUT.png")
def_file, width, png_file = sys.argv[1], int(sys.argv[2]), sys.argv[3]
# PICTURE_MARK, a pattern of cell names such as ICG*, draws each such cell as a square mark over the
# rest, named in the legend by PICTURE_MARK_LABEL; PICTURE_MARK_INSTANCE does the same by instance name
mark_pattern = os.environ.get("PICTURE_MARK", "")
mark_instance = os.environ.get("PICTURE_MARK_INSTANCE", "")
mark_label = os.environ.get("PICTURE_MARK_LABEL", mark_pattern or mark_instance)

# cell sizes and classes
masters = {}
for path in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))

# placement, pins and blockages, up to the wiring
point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
dbu = None
die = None
components = []
pins = []
bands = []
with open(def_file) as layout:
    section = None
    statement = ""
    for line in layout:
        words = line.split()
        if not words:
            continue
        if words[0] in ("SPECIALNETS", "NETS"):
            break
        if words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            corners = [(int(x), int(y)) for x, y in point.findall(line)]
            die = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section:
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                words = text.split()
                placed = re.search(r"\+ (PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                if placed:
                    components.append((words[1], words[2], int(placed.group(2)), int(placed.group(3)),
                                       placed.group(4)))
            elif section == "PINS":
                name = text.split()[1]
                use = re.search(r"\+ USE (\w+)", text)
                placed = re.search(r"\+ (PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if placed and not (use and use.group(1) in ("POWER", "GROUND")):
                    pins.append((name, int(placed.group(2)), int(placed.group(3))))
            elif section == "BLOCKAGES":
                if re.search(r"LAYER M7\b", text):
                    (x_low, _), (x_high, _) = [(int(x), int(y)) for x, y in point.findall(text)][:2]
                    bands.append((min(x_low, x_high), max(x_low, x_high)))
if dbu is None or die is None:
    sys.exit(f"{def_file}: no UNITS or DIEAREA")

# The viewer's bitmap font has fixed sizes in pixels, whatever the zoom. These are the widths of
# one character at font sizes 0 to 5 (larger sizes draw as 5).
char_pixels = [7.7, 9.35, 10.7, 13.3, 17.65, 22.65]
font = max(size for size, pixels in enumerate(char_pixels) if size == 0 or pixels <= 10.7 * width / 640)

# picture area and scale, in microns
die_box = db.DBox(die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu)
side_margin = 14.0
pixel = (die_box.width() + 2 * side_margin) / width
line = max(1, round(width / 640)) * pixel
char_width = char_pixels[font] * pixel
char_height = 1.1 * char_pixels[font] * pixel
tick = 4.0
gap = 2.0
area = db.DBox(die_box.left - side_margin, die_box.bottom - tick - 2 * gap - 4 * char_height,
               die_box.right + side_margin, die_box.top + tick + gap + 2 * char_height)

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("pbd")
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[name])


def label(name, text, x, y, halign="Center", valign="Center"):
    item = db.DText(text, db.DTrans(db.DPoint(x, y)))
    item.halign = getattr(db.HAlign, "HAlign" + halign)
    item.valign = getattr(db.VAlign, "VAlign" + valign)
    shapes(name).insert(item)


# die outline
die_region = db.Region(die_box.to_itype(layout.dbu))
shapes("die").insert(die_region - die_region.sized(-round(line * dbu)))

# standard cells, without fill, decap and tap cells
macros = {}
cells = db.Region()
marks = []
for name, master, x, y, orient in components:
    if master not in masters or masters[master]["size"] is None:
        sys.exit(f"{def_file}: no LEF size for {master} of {name}")
    size_x, size_y = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = db.DBox(x / dbu, y / dbu, x / dbu + size_x, y / dbu + size_y)
    cell_class = masters[master]["class"]
    if (mark_pattern and fnmatch.fnmatchcase(master, mark_pattern)) or \
            (mark_instance and fnmatch.fnmatchcase(name, mark_instance)):
        marks.append(box.center())
    if cell_class == "BLOCK":
        found = re.search(r"u_(store_b[0-3]_(?:lo|hi)|stage_(?:even|odd))\b", name)
        if not found:
            sys.exit(f"{def_file}: unexpected macro {name} of {master}")
        macros[found.group(1)] = box
    elif cell_class in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
        cells.insert(box.to_itype(layout.dbu))
if len(macros) != 10:
    sys.exit(f"{def_file}: found the macros {' '.join(sorted(macros))}, expected ten")

# reserved M7 bands
# The bands lie over cells and macros. The viewer has no alpha blending, so each overlap is cut out
# and drawn in a blend of its own colour with the band colour.
if not bands:
    sys.exit(f"{def_file}: no M7 blockages")
reserved = db.Region()
for x_low, x_high in bands:
    reserved.insert(db.Box(x_low, die[1], x_high, die[3]))
covered = cells.dup()
for box in macros.values():
    covered.insert(box.to_itype(layout.dbu))
shapes("bands").insert(reserved - covered)
shapes("cells").insert(cells - reserved)
shapes("cells_banded").insert(cells & reserved)

# macros, labelled as the floorplan names them (b0 lo, stage even)
for name, box in macros.items():
    kind, *words = name.split("_")
    macro = db.Region(box.to_itype(layout.dbu))
    shapes(kind).insert(macro - reserved)
    shapes(kind + "_banded").insert(macro & reserved)
    shapes(kind + "_frame").insert(macro - macro.sized(-round(line * dbu)))
    lines = words if kind == "store" else [kind] + words
    spacing = 1.4 * char_height
    for index, text in enumerate(lines):
        offset = ((len(lines) - 1) / 2 - index) * spacing
        label("labels", text, box.center().x, box.center().y + offset)

# pins by interface, drawn as ticks out of their edge
groups = {"l2": "l2_*", "tl": "tl_*", "vx": "vx_*", "ahb": "ahb_*"}
half = max(0.3, 0.5 * pixel)
extents = {}
for name, x, y in pins:
    x, y = x / dbu, y / dbu
    distances = {"north": die_box.top - y, "south": y - die_box.bottom,
                 "west": x - die_box.left, "east": die_box.right - x}
    side = min(distances, key=distances.get)
    if distances[side] > 2.0:
        sys.exit(f"{def_file}: pin {name} is not on an edge")
    if side == "north":
        box = db.DBox(x - half, die_box.top, x + half, die_box.top + tick)
    elif side == "south":
        box = db.DBox(x - half, die_box.bottom - tick, x + half, die_box.bottom)
    elif side == "west":
        box = db.DBox(die_box.left - tick, y - half, die_box.left, y + half)
    else:
        box = db.DBox(die_box.right, y - half, die_box.right + tick, y + half)
    group = name.split("_")[0] if name.split("_")[0] in groups else "other"
    shapes("pins_" + group).insert(box)
    extents.setdefault(group, {}).setdefault(side, db.DBox())
    extents[group][side] += box

# edge labels, beside each group's pins, on a white patch where they fall inside the die
for group, prefix in groups.items():
    sides = sorted(extents.get(group, {}))
    if len(sides) != 1:
        sys.exit(f"{def_file}: {prefix} pins on {len(sides)} edges ({' '.join(sides)}), expected one")
    box = extents[group][sides[0]]
    text_width = len(prefix) * char_width
    if sides[0] == "north":
        x, y, halign, valign = box.center().x, box.top + gap, "Center", "Bottom"
    elif sides[0] == "south":
        x, y, halign, valign = box.center().x, box.bottom - gap, "Center", "Top"
    elif sides[0] == "west":
        x, y, halign, valign = box.right + gap, box.center().y, "Left", "Center"
        shapes("patches").insert(db.DBox(x - pixel, y - 0.6 * char_height,
                                         x + text_width + pixel, y + 0.6 * char_height))
    else:
        x, y, halign, valign = box.left - gap, box.center().y, "Right", "Center"
        shapes("patches").insert(db.DBox(x - text_width - pixel, y - 0.6 * char_height,
                                         x + pixel, y + 0.6 * char_height))
    label("pin_labels_" + group, prefix, x, y, halign, valign)

# marked cells, each a square of three pixels' side or more
if (mark_pattern or mark_instance) and not marks:
    sys.exit(f"{def_file}: no cell matches {mark_pattern or mark_instance}")
mark_half = max(1.5, 1.5 * pixel * max(1, round(width / 640)))
for center in marks:
    shapes("marks").insert(db.DBox(center.x - mark_half, center.y - mark_half,
                                   center.x + mark_half, center.y + mark_half))

# legend, centred under the die
legend = [("bands", f"reserved M7 ({len(bands)})"), ("cells", "standard cells"),
          ("pins_other", "clock, reset, scan")]
if marks:
    legend = [legend[0], ("marks", f"{mark_label} ({len(marks)})"), legend[1]]
key = 0.9 * char_height
spacing = 2.5 * char_width
legend_width = sum(key + (len(text) + 0.5) * char_width for _, text in legend) + (len(legend) - 1) * spacing
legend_y = area.bottom + char_height
x = max(area.left + 4 * pixel, die_box.center().x - legend_width / 2)
for name, text in legend:
    shapes(name).insert(db.DBox(x, legend_y - key / 2, x + key, legend_y + key / 2))
    label("legend", text, x + key + char_width / 2, legend_y, halign="Left")
    x += key + (len(text) + 0.5) * char_width + spacing

# drawing styles, each layer drawn over the ones before it
band_color = 0x6f9ae0
band_opacity = 0.35


def banded(color):
    channels = [round((1 - band_opacity) * (color >> shift & 255)
                      + band_opacity * (band_color >> shift & 255)) for shift in (16, 8, 0)]
    return channels[0] << 16 | channels[1] << 8 | channels[2]


cell_color = 0xdadada
store_color = 0xf3dca8
stage_color = 0xbfe0b4
styles = [
    ("bands", banded(0xffffff)),
    ("cells", cell_color),
    ("cells_banded", banded(cell_color)),
    ("store", store_color),
    ("store_banded", banded(store_color)),
    ("stage", stage_color),
    ("stage_banded", banded(stage_color)),
    ("store_frame", 0x505050),
    ("stage_frame", 0x505050),
    ("die", 0x303030),
    ("pins_other", 0x909090),
    ("pins_l2", 0xc0392b),
    ("pins_tl", 0x1e8449),
    ("pins_vx", 0x7d3c98),
    ("pins_ahb", 0xd35400),
    ("marks", 0xd01c1c),
    ("labels", 0x000000),
    ("patches", 0xffffff),
    ("pin_labels_l2", 0xc0392b),
    ("pin_labels_tl", 0x1e8449),
    ("pin_labels_vx", 0x7d3c98),
    ("pin_labels_ahb", 0xd35400),
    ("legend", 0x303030),
]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", str(font))
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()
for name, color in styles:
    if name not in layers:
        continue
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layers[name])
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

height = round(width * area.height() / area.width())
view.save_image_with_options(png_file, width, height, 0, 3, 0, area, False)
print(f"wrote {png_file}: {width} x {height} px, font size {font}, {len(macros)} macros, "
      f"{len(bands)} M7 bands, {len(pins)} pins" + (f", {len(marks)} marked" if marks else ""))
