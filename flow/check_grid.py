"""Static drop and supply current density of the grid at a multiple of the sign-off workload's power."""
import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

BIN = 20.0


def read_lef_limits(path):
    """Routing and cut layers in order, with DCCURRENTDENSITY AVERAGE in mA per um or per cut."""
    order, limits, kinds = [], {}, {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:1] == ["TYPE"] and words[1].rstrip(";") in ("ROUTING", "CUT"):
                kinds[layer] = words[1].rstrip(";")
                order.append(layer)
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2].rstrip(";"))
            elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
                layer = None
    return order, limits, kinds


def via_pads(entry, units):
    """Metal pads of a DEF via by layer, as boxes about its origin in um, from its rule or its rectangles."""
    pads = defaultdict(list)
    for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
        pads[layer].append(tuple(int(value) / units for value in (x1, y1, x2, y2)))
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
    size = re.search(r"\+ CUTSIZE (\d+) (\d+)", entry)
    if layers and size:
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", entry)
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        cut_x, cut_y = int(size.group(1)), int(size.group(2))
        space_x, space_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
        ends = [int(value) for value in enclosure.groups()] if enclosure else [0, 0, 0, 0]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, (end_x, end_y) in ((layers.group(1), ends[0:2]), (layers.group(3), ends[2:4])):
            pads[layer].append(tuple(value / units for value in
                                     (-half_x - end_x, -half_y - end_y, half_x + end_x, half_y + end_y)))
    return pads


def read_def_grid(path, nets):
    """Supply wires as (x1, y1, x2, y2) boxes in um by net and layer, the metal of the supply vias
    likewise, via cuts by net and lower layer, and the wiring statements that could not be read."""
    units, vias, pads = 1000.0, {}, {}
    wires, via_metal, cuts, unread = defaultdict(list), defaultdict(list), defaultdict(list), []
    with open(path) as stream:
        text = stream.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = float(found.group(1))
    block = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for entry in (block.group(1).split(";") if block else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        if layers:
            vias[name.group(1)] = (layers.group(1), count)
            pads[name.group(1)] = via_pads(entry, units)
    block = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    for statement in (block.group(1).split("\n    - ") if block else []):
        head = statement.split(None, 1)
        net = head[0].lstrip("- ") if head else None
        if net not in nets:
            continue
        for part in re.split(r"\+ ROUTED|NEW", statement)[1:]:
            words = part.split()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part)
            tail = part.rsplit(")", 1)[-1].replace(";", " ").split()
            if len(words) < 2 or not re.fullmatch(r"\d+", words[1]) or not points:
                unread.append(f"{net}: {' '.join(words[:8])}")
                continue
            layer, width = words[0], float(words[1]) / units
            if tail and tail[0] in vias and "DO" not in tail:
                x, y = (float(value) / units for value in points[-1])
                lower, count = vias[tail[0]]
                cuts[net, lower].append((x, y, count))
                for pad_layer, boxes in pads[tail[0]].items():
                    via_metal[net, pad_layer] += [(x + x1, y + y1, x + x2, y + y2) for x1, y1, x2, y2 in boxes]
                continue
            if len(points) < 2 or tail:
                unread.append(f"{net}: {' '.join(words[:8])}")
                continue
            (x1, y1), (x2, y2) = points[0], points[1]
            x1, y1 = float(x1) / units, float(y1) / units
            x2 = x1 if x2 == "*" else float(x2) / units
            y2 = y1 if y2 == "*" else float(y2) / units
            half = width / 2
            wires[net, layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return wires, via_metal, cuts, unread


ORIENTATIONS = {"N": "N", "R0": "N", "S": "S", "R180": "S", "FN": "FN", "MY": "FN", "FS": "FS", "MX": "FS"}


def read_def_components(path):
    """Placed instances as (name, master, x, y, orientation), in um."""
    with open(path) as stream:
        text = stream.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = float(found.group(1)) if found else 1000.0
    block = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    placed = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                        block.group(1) if block else "")
    return [(name, master, int(x) / units, int(y) / units, orient) for name, master, x, y, orient in placed]


def read_lef_supply_pins(paths, masters):
    """Size and supply pin rectangles of each master, as {master: (width, height, {(net, layer): [boxes]})}."""
    found = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1\b", text, re.S):
            master, body = match.groups()
            if master not in masters or master in found:
                continue
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            shapes = defaultdict(list)
            for pin in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1\b", body, re.S):
                use = re.search(r"USE (POWER|GROUND)", pin.group(2))
                if not use:
                    continue
                net = "VDD" if use.group(1) == "POWER" else "VSS"
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        shapes[net, layer].append(tuple(float(value) for value in words[1:5]))
            if size:
                found[master] = (float(size.group(1)), float(size.group(2)), shapes)
    return found


def place_box(box, x, y, width, height, orient):
    """A master's rectangle in the layout, for the row and macro orientations."""
    x1, y1, x2, y2 = box
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (x + x1, y + y1, x + x2, y + y2)


def pin_boxes(components, views):
    """Supply pin rectangles of every placed instance by net and layer, and the masters without a view."""
    boxes, missing = defaultdict(list), set()
    for name, master, x, y, orient in components:
        if master not in views:
            missing.add(master)
            continue
        width, height, shapes = views[master]
        for key, rectangles in shapes.items():
            boxes[key] += [place_box(box, x, y, width, height, ORIENTATIONS.get(orient, "N")) for box in rectangles]
    return boxes, missing


def default_cell_lefs():
    """The platform's LEFs where it has them, else the kit's, as the flow reads them."""
    folders = [os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef")]
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    folders += [os.path.join(kit, library, "lef") for library in ("sg13g2_stdcell", "sg13g2_sram")]
    return [path for folder in folders for path in sorted(glob.glob(os.path.join(folder, "*.lef")))]


def index_boxes(boxes):
    bins = defaultdict(list)
    for number, (x1, y1, x2, y2) in enumerate(boxes):
        for i in range(int(x1 // BIN), int(x2 // BIN) + 1):
            for j in range(int(y1 // BIN), int(y2 // BIN) + 1):
                bins[i, j].append(number)
    return bins


def width_at(boxes, bins, x, y, horizontal):
    """Width across the current of the narrowest supply shape under the point. Without a direction
    (None), the shape's narrower side is taken."""
    best = None
    for number in bins.get((int(x // BIN), int(y // BIN)), ()):
        x1, y1, x2, y2 = boxes[number]
        if x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3:
            if horizontal is None:
                across = min(x2 - x1, y2 - y1)
            else:
                across = (y2 - y1) if horizontal else (x2 - x1)
            best = across if best is None else min(best, across)
    return best


def check_run(folder, nets, wires, via_metal, cuts, pins, order, limits, kinds, options, verdict):
    routing = [layer for layer in order if kinds[layer] == "ROUTING"]
    cut_between = {}
    for position, layer in enumerate(order):
        if kinds[layer] == "CUT" and 0 < position < len(order) - 1:
            cut_between[order[position - 1], order[position + 1]] = layer
    for net, nominal in nets.items():
        voltages = f"{folder}/ir/{net}.voltage.csv"
        currents = f"{folder}/ir/{net}.current.csv"
        try:
            with open(voltages) as stream:
                rows = list(csv.DictReader(stream))
            worst = max(rows, key=lambda row: abs(float(row["Voltage"]) - nominal))
        except (OSError, ValueError, KeyError) as error:
            verdict(False, f"{folder} {net} drop", f"no voltages: {error}")
            continue
        drop = abs(float(worst["Voltage"]) - nominal) * options.scale
        limit = options.drop_pct / 100 * options.supply
        verdict(drop <= limit, f"{folder} {net} drop",
                f"{1e3 * drop:.1f} mV at {options.scale}x against {1e3 * limit:.1f} mV, at {worst['Instance']} "
                f"({float(worst['X location']):.0f}, {float(worst['Y location']):.0f})")

        boxes = {layer: wires.get((net, layer), []) for layer in routing}
        bins = {layer: index_boxes(boxes[layer]) for layer in routing}
        # Where no wire lies, the metal of a via or of a cell or macro pin carries the current.
        pin_shapes = {layer: via_metal.get((net, layer), []) + pins.get((net, layer), []) for layer in routing}
        pin_bins = {layer: index_boxes(pin_shapes[layer]) for layer in routing}
        via_bins = {}
        for (name, lower), points in cuts.items():
            if name == net:
                table = defaultdict(list)
                for x, y, count in points:
                    table[int(x // BIN), int(y // BIN)].append((x, y, count))
                via_bins[lower] = table
        worst_wire, worst_pin, worst_via = (0.0, ""), (0.0, ""), (0.0, "")
        in_pins, segments = 0, 0
        # Segments that are read but can't be judged, each with a first example
        unjudged = {kind: [0, ""] for kind in ("on no wire, via or pin", "on a layer without a limit",
                                               "at a via not in the DEF", "rows not read")}

        def skip(kind, example):
            unjudged[kind][0] += 1
            unjudged[kind][1] = unjudged[kind][1] or example

        try:
            stream = open(currents)
        except OSError as error:
            verdict(False, f"{folder} {net} current", f"no currents: {error}")
            continue
        with stream:
            reader = csv.reader(stream)
            next(reader, None)
            for row in reader:
                segments += 1
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
                except (IndexError, ValueError):
                    skip("rows not read", ",".join(row)[:60])
                    continue
                milliamps = abs(amperes) * 1e3 * options.scale
                where = f"{layer0} ({x0:.1f}, {y0:.1f})"
                if layer0 == layer1:
                    if layer0 not in limits or layer0 not in boxes:
                        skip("on a layer without a limit", where)
                        continue
                    horizontal = None if x0 == x1 and y0 == y1 else abs(x1 - x0) >= abs(y1 - y0)
                    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                    width = width_at(boxes[layer0], bins[layer0], *middle, horizontal)
                    if width is not None:
                        share = milliamps / width / (options.density_share * limits[layer0])
                        if share > worst_wire[0]:
                            worst_wire = (share, f"{layer0} {milliamps:.3f} mA on {width:.2f} um at ({x0:.1f}, {y0:.1f})")
                        continue
                    width = width_at(pin_shapes[layer0], pin_bins[layer0], *middle, None)
                    if width is None:
                        skip("on no wire, via or pin", where)
                        continue
                    in_pins += 1
                    share = milliamps / width / (options.density_share * limits[layer0])
                    if share > worst_pin[0]:
                        worst_pin = (share, f"{layer0} {milliamps:.3f} mA on {width:.2f} um at ({x0:.1f}, {y0:.1f})")
                else:
                    if layer0 not in routing or layer1 not in routing:
                        skip("on a layer without a limit", where)
                        continue
                    lower, upper = sorted((layer0, layer1), key=routing.index)
                    cut = cut_between.get((lower, upper))
                    if cut not in limits:
                        skip("on a layer without a limit", f"{lower} to {upper} ({x0:.1f}, {y0:.1f})")
                        continue
                    table = via_bins.get(lower, {})
                    near = [(math.hypot(x - x0, y - y0), count)
                            for i in (-1, 0, 1) for j in (-1, 0, 1)
                            for x, y, count in table.get((int(x0 // BIN) + i, int(y0 // BIN) + j), ())]
                    if not near or min(near)[0] >= 8.0:
                        skip("at a via not in the DEF", f"{cut} ({x0:.1f}, {y0:.1f})")
                        continue
                    count = min(near)[1]
                    share = milliamps / count / (options.density_share * limits[cut])
                    if share > worst_via[0]:
                        worst_via = (share, f"{cut} {milliamps:.3f} mA on {count} cuts at ({x0:.1f}, {y0:.1f})")
        if not segments:
            verdict(False, f"{folder} {net} current", "the current file holds no segments")
            continue
        share = f"of {options.density_share:.0%} of the limit"
        verdict(worst_wire[0] <= 1, f"{folder} {net} wires", f"{100 * worst_wire[0]:.0f}% {share}: {worst_wire[1] or 'no wire current'}")
        verdict(worst_pin[0] <= 1, f"{folder} {net} pins and vias",
                f"{100 * worst_pin[0]:.0f}% {share}: {worst_pin[1] or 'no segment off the wires'}; {in_pins} segments in vias and in cell or macro pins")
        verdict(worst_via[0] <= 1, f"{folder} {net} vias",
                f"{100 * worst_via[0]:.0f}% {share}: {worst_via[1] or 'no via current'}")
        total = sum(count for count, _ in unjudged.values())
        verdict(total == 0, f"{folder} {net} unjudged",
                f"{total} of {segments} segments: " + ", ".join(
                    f"{count} {kind}" + (f" such as {example}" if count else "") for kind, (count, example) in unjudged.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the technology LEF with the current limits")
    parser.add_argument("--cell-lef", action="append",
                        help="LEFs of the cells and macros; the platform's and the kit's by default")
    parser.add_argument("--run", action="append", required=True, help="a sign-off out folder with ir/NET.*.csv")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--drop-pct", type=float, default=2.0)
    parser.add_argument("--density-share", type=float, default=0.7)
    options = parser.parse_args()

    failures = []

    def verdict(ok, name, detail):
        print(f"check_grid {'ok  ' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures.append(name)

    nets = {"VDD": options.supply, "VSS": 0.0}
    try:
        order, limits, kinds = read_lef_limits(options.lef)
        wires, via_metal, cuts, unread = read_def_grid(options.def_file, nets)
        components = read_def_components(options.def_file)
        views = read_lef_supply_pins(options.cell_lef or default_cell_lefs(), {master for _, master, *_ in components})
    except OSError as error:
        verdict(False, "inputs", str(error))
        return 1
    if not any(wires.values()):
        verdict(False, "inputs", f"no supply wires in {options.def_file}")
    verdict(not unread, "grid wiring", f"{len(unread)} supply wiring statements not read"
            + (f", such as {unread[0]}" if unread else ""))
    pins, missing = pin_boxes(components, views)
    verdict(components and not missing, "cell views",
            f"{len(components)} placed instances, {len(missing)} masters without a LEF"
            + (f", such as {sorted(missing)[0]}" if missing else ""))
    for folder in options.run:
        check_run(folder, nets, wires, via_metal, cuts, pins, order, limits, kinds, options, verdict)
    print(f"check_grid: {len(failures)} failed" if failures else "check_grid: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
