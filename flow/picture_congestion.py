"""Picture of the global router's congested gcells over the die and its macros."""
import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_grid import default_cell_lefs, read_def_components  # noqa: E402

# overflow of a gcell, as the router reports it, by the lowest value of each band
BANDS = [(1, "#f6d743", "1"), (2, "#f39c12", "2 to 3"), (4, "#e0411b", "4 to 6"), (7, "#a3127a", "7 and more")]


def read_report(path):
    """Congested gcells as (direction, congestion, capacity, usage, box in um)."""
    with open(path) as stream:
        text = stream.read()
    found = re.findall(r"violation type: (Horizontal|Vertical) congestion.*?"
                       r"capacity:(\d+) usage:(\d+) congestion:(\d+).*?"
                       r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    reported = text.count("violation type:")
    cells = [(direction, int(congestion), int(capacity), int(usage), tuple(float(value) for value in box))
             for direction, capacity, usage, congestion, *box in found]
    return cells, reported - len(cells)


def macro_sizes(masters, paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for master, width, height in re.findall(r"\nMACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            if master in masters:
                sizes.setdefault(master, (float(width), float(height)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, for its die and macros")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    options = parser.parse_args()

    cells, unread = read_report(options.report)
    if unread or not cells:
        print(f"picture_congestion: {len(cells)} gcells read, {unread} entries of the report not read")
        return 1
    with open(options.def_file) as stream:
        head = stream.read(1 << 16)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]
    macros = [component for component in read_def_components(options.def_file) if component[1].startswith("RM_")]
    sizes = macro_sizes({master for _, master, *_ in macros}, default_cell_lefs())
    if len(sizes) != len({master for _, master, *_ in macros}):
        print(f"picture_congestion: no LEF for some of the macros {sorted({m for _, m, *_ in macros} - set(sizes))}")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")

    def box(x1, y1, x2, y2):
        return db.DBox(x1, y1, x2, y2)

    die_layer = layout.layer(1, 0)
    top.shapes(die_layer).insert(box(*die))
    macro_layer = layout.layer(2, 0)
    text_layer = layout.layer(21, 0)
    for name, master, x, y, _ in macros:
        width, height = sizes[master]
        top.shapes(macro_layer).insert(box(x, y, x + width, y + height))
        label = name.split(".")[2]
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(x + 10, y + height / 2 - 12)))
    band_layers = [layout.layer(10 + index, 0) for index in range(len(BANDS))]
    counts = Counter()
    for direction, congestion, capacity, usage, cell_box in cells:
        index = max(number for number, (lowest, *_) in enumerate(BANDS) if congestion >= lowest)
        top.shapes(band_layers[index]).insert(box(*cell_box))
        counts[index, direction] += 1

    # legend south of the die, one swatch a band
    legend_layer = layout.layer(20, 0)
    step = (die[2] - die[0]) / (len(BANDS) + 1)
    top.shapes(text_layer).insert(db.DText("gcells by congestion", db.DTrans(die[0] + 10, die[1] - 85)))
    for index, (lowest, color, label) in enumerate(BANDS):
        x = die[0] + (index + 1) * step
        top.shapes(band_layers[index]).insert(box(x, die[1] - 90, x + 40, die[1] - 50))
        text = f"{label}: {counts[index, 'Horizontal']} H, {counts[index, 'Vertical']} V"
        top.shapes(text_layer).insert(db.DText(text, db.DTrans(x + 55, die[1] - 85)))
    top.shapes(legend_layer).insert(box(die[0], die[1] - 110, die[2], die[1] - 30))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", "22")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = {die_layer: ("#000000", None, 2), macro_layer: ("#2a5d8f", "#bcd4ea", 2),
              legend_layer: ("#ffffff", None, 0), text_layer: ("#000000", None, 1)}
    styles.update({layer: (BANDS[index][1], BANDS[index][1], 1) for index, layer in enumerate(band_layers)})
    for layer, (frame, fill, width) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int((fill or frame)[1:], 16)
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(box(die[0] - 20, die[1] - 130, die[2] + 20, die[3] + 20))
    height = round(options.width * (die[3] - die[1] + 150) / (die[2] - die[0] + 40))
    view.save_image(options.png, options.width, height)

    total = sum(counts.values())
    print(f"picture_congestion: {total} congested gcells of the router's report, "
          + ", ".join(f"{label} {counts[index, 'Horizontal'] + counts[index, 'Vertical']}" for index, (_, _, label) in enumerate(BANDS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
