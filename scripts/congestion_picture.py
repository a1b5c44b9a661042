"""Run r20: pictures of the global route's M6 demand around one macro, one panel a layout.

Each gcell is coloured by the number of nets whose M6 guide crosses its east edge. Over a store macro
M6 is the only horizontal layer, with 7 tracks a gcell after the router's reserve, but 5 or fewer in
the rows beside the M6 power straps, where a lower count can already be full. The edges that the layout's own congestion report lists are drawn as
black bars. Reads the tables of scripts/congestion_region.tcl.

usage: congestion_picture.py OUT.png NAME=DIR=REPORT [NAME=DIR=REPORT ...]
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import congestion_region as region  # noqa: E402

# window around the macro, in um: its pin channel on one side, the gap behind it on the other
MARGIN_X = (19.0, 20.0)
Y_RANGE = (0.0, 98.0)
BINS = [(0, 2, 0xf4f4f4, "0-2"), (3, 4, 0xd6e4f0, "3-4"), (5, 6, 0x8fb3d9, "5-6"),
        (7, 7, 0xf0a030, "7"), (8, 99, 0xd01c1c, "8 or more")]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    png = sys.argv[1]
    panels = []
    for item in sys.argv[2:]:
        parts = item.split("=")
        if len(parts) != 3:
            sys.exit(f"congestion picture: {item!r} is not NAME=DIR=REPORT")
        name, folder, report = parts
        try:
            layout = region.load_layout(name, folder)
            edges = region.read_report(report) if os.path.getsize(report) else []
        except (region.InputError, OSError) as error:
            sys.exit(f"congestion picture: {error}")
        panels.append((name, layout, edges))

    # Each panel is drawn around its own layout's macro, which may stand elsewhere in each layout.
    pin_margin, back_margin = MARGIN_X

    def span(window):
        macro_box = [v / 1000 for v in window["macro_box"]]
        if window["pins"] == "W":
            return macro_box[0] - pin_margin, macro_box[2] + back_margin
        return macro_box[0] - back_margin, macro_box[2] + pin_margin

    x0, x1 = span(panels[0][1]["window"])
    y0, y1 = Y_RANGE
    width_um = x1 - x0
    gap_um = 6.0
    g = region.GCELL / 1000

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[name])

    def label(text, x, y, halign="Center"):
        item = db.DText(text, db.DTrans(db.DPoint(x, y)))
        item.halign = getattr(db.HAlign, "HAlign" + halign)
        item.valign = db.VAlign.VAlignCenter
        shapes("labels").insert(item)

    for index, (name, data, edges) in enumerate(panels):
        x0, x1 = span(data["window"])
        dx = index * (width_um + gap_um) - x0
        usage = data["usage"]
        c0, c1 = int(x0 / g), int(x1 / g)
        r0, r1 = int(y0 / g), int(y1 / g)
        for row in range(r0, r1):
            for col in range(c0, c1):
                count = len(usage.get(("H", "M6", col + 1, row), ()))
                for low, high, _, key in BINS:
                    if low <= count <= high:
                        shapes("bin" + key).insert(db.DBox(col * g + dx, row * g, (col + 1) * g + dx, (row + 1) * g))
                        break
        for block, box in data["window"]["blocks"].items():
            bx0, by0, bx1, by1 = (v / 1000 for v in box)
            if bx1 < x0 or bx0 > x1 or by0 > y1:
                continue
            outline = db.DBox(max(bx0, x0) + dx, max(by0, y0), min(bx1, x1) + dx, min(by1, y1))
            frame = db.Region(outline.to_itype(layout.dbu))
            shapes("macro").insert(frame - frame.sized(-150))
            if block == data["window"]["macro"]:
                label(block.split(".")[1].replace("u_store_", ""), (max(bx0, x0) + min(bx1, x1)) / 2 + dx, 31.0)
        over = 0
        for edge in edges:
            if edge["direction"] != "H":
                continue
            ex = (edge["col"] + 1) * g
            ey = edge["row"] * g
            if x0 <= ex <= x1 and y0 <= ey <= y1:
                shapes("over").insert(db.DBox(ex - 0.18 + dx, ey, ex + 0.18 + dx, ey + g))
                over += 1
        label(f"{name}: {over} edges over in view", (x0 + x1) / 2 + dx, y1 + 3.0)
        shapes("frame").insert(db.Region(db.DBox(x0 + dx, y0, x1 + dx, y1).to_itype(layout.dbu))
                               - db.Region(db.DBox(x0 + dx, y0, x1 + dx, y1).to_itype(layout.dbu)).sized(-100))

    # legend, spread over the panels' width
    total = len(panels) * width_um + (len(panels) - 1) * gap_um
    step = total / 7.0
    key = min(2.4, step / 6.0)
    legend_y = y0 - 5.0
    label("M6 nets:", 0.0, legend_y, "Left")
    x = step
    for low, high, color, name in BINS:
        shapes("bin" + name).insert(db.DBox(x, legend_y - key / 2, x + key, legend_y + key / 2))
        label(name, x + key + 0.8, legend_y, "Left")
        x += step
    shapes("over").insert(db.DBox(x, legend_y - key / 2, x + 0.5, legend_y + key / 2))
    label("edge over", x + 1.4, legend_y, "Left")

    area = db.DBox(-2.0, y0 - 9.0, total + 2.0, y1 + 6.0)
    styles = [("bin" + key, color) for _, _, color, key in BINS] + [
        ("macro", 0x303030), ("frame", 0x909090), ("over", 0x000000), ("labels", 0x000000)]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "3")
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
    width_px = 1200
    height_px = round(width_px * area.height() / area.width())
    view.save_image_with_options(png, width_px, height_px, 0, 3, 0, area, False)
    print(f"wrote {png}: {width_px} x {height_px} px, {len(panels)} panels")


if __name__ == "__main__":
    main()
