"""Static drop and supply current density of the grid at a multiple of the sign-off workload's power."""
import argparse
import csv
import math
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


def read_def_grid(path, nets):
    """Supply wires as (x1, y1, x2, y2) boxes in um by net and layer, and via cuts by net and lower layer."""
    units, vias, wires, cuts = 1000.0, {}, defaultdict(list), defaultdict(list)
    section, net, layer, width = None, None, None, 0.0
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
    block = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    for statement in (block.group(1).split("\n    - ") if block else []):
        head = statement.split(None, 1)
        net = head[0].lstrip("- ") if head else None
        if net not in nets:
            continue
        for part in re.split(r"\+ ROUTED|NEW", statement)[1:]:
            words = part.split()
            if len(words) < 2:
                continue
            layer, width = words[0], float(words[1]) / units
            points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part)
            tail = part.rsplit(")", 1)[-1].split()
            if tail and tail[0] in vias:
                x, y = (float(value) / units for value in points[-1])
                lower, count = vias[tail[0]]
                cuts[net, lower].append((x, y, count))
                continue
            if len(points) < 2:
                continue
            (x1, y1), (x2, y2) = points[0], points[1]
            x1, y1 = float(x1) / units, float(y1) / units
            x2 = x1 if x2 == "*" else float(x2) / units
            y2 = y1 if y2 == "*" else float(y2) / units
            half = width / 2
            wires[net, layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return wires, cuts


def index_boxes(boxes):
    bins = defaultdict(list)
    for number, (x1, y1, x2, y2) in enumerate(boxes):
        for i in range(int(x1 // BIN), int(x2 // BIN) + 1):
            for j in range(int(y1 // BIN), int(y2 // BIN) + 1):
                bins[i, j].append(number)
    return bins


def width_at(boxes, bins, x, y, horizontal):
    """Width across the current of the narrowest supply wire under the point."""
    best = None
    for number in bins.get((int(x // BIN), int(y // BIN)), ()):
        x1, y1, x2, y2 = boxes[number]
        if x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3:
            across = (y2 - y1) if horizontal else (x2 - x1)
            best = across if best is None else min(best, across)
    return best


def check_run(folder, nets, wires, cuts, order, limits, kinds, options, verdict):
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
        via_bins = {}
        for (name, lower), points in cuts.items():
            if name == net:
                table = defaultdict(list)
                for x, y, count in points:
                    table[int(x // BIN), int(y // BIN)].append((x, y, count))
                via_bins[lower] = table
        worst_wire, worst_via, unmatched, unfound, segments = (0.0, ""), (0.0, ""), 0, 0, 0
        try:
            stream = open(currents)
        except OSError as error:
            verdict(False, f"{folder} {net} current", f"no currents: {error}")
            continue
        with stream:
            reader = csv.reader(stream)
            next(reader, None)
            for row in reader:
                layer0, x0, y0, layer1, x1, y1, amperes = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
                milliamps = abs(amperes) * 1e3 * options.scale
                segments += 1
                if layer0 == layer1:
                    if layer0 not in limits or x0 == x1 and y0 == y1:
                        continue
                    horizontal = abs(x1 - x0) >= abs(y1 - y0)
                    width = width_at(boxes[layer0], bins[layer0], (x0 + x1) / 2, (y0 + y1) / 2, horizontal)
                    if width is None:
                        unmatched += 1
                        continue
                    share = milliamps / width / (options.density_share * limits[layer0])
                    if share > worst_wire[0]:
                        worst_wire = (share, f"{layer0} {milliamps:.3f} mA on {width:.2f} um at ({x0:.1f}, {y0:.1f})")
                else:
                    lower, upper = sorted((layer0, layer1), key=routing.index)
                    cut = cut_between.get((lower, upper))
                    if cut not in limits:
                        continue
                    table = via_bins.get(lower, {})
                    near = [(math.hypot(x - x0, y - y0), count)
                            for i in (-1, 0, 1) for j in (-1, 0, 1)
                            for x, y, count in table.get((int(x0 // BIN) + i, int(y0 // BIN) + j), ())]
                    # A via of the grid that is not found counts as one cut, the worst case.
                    count = min(near)[1] if near and min(near)[0] < 8.0 else 1
                    unfound += count == 1 and not (near and min(near)[0] < 8.0)
                    share = milliamps / count / (options.density_share * limits[cut])
                    if share > worst_via[0]:
                        worst_via = (share, f"{cut} {milliamps:.3f} mA on {count} cuts at ({x0:.1f}, {y0:.1f})")
        if not segments:
            verdict(False, f"{folder} {net} current", "the current file holds no segments")
            continue
        # Segments on no wire of the grid lie in cell and macro pins, which their own layouts carry.
        verdict(worst_wire[0] <= 1, f"{folder} {net} wires",
                f"{100 * worst_wire[0]:.0f}% of {options.density_share:.0%} of the limit: {worst_wire[1]}"
                + (f"; {unmatched} segments in cell or macro pins not judged" if unmatched else ""))
        verdict(worst_via[0] <= 1, f"{folder} {net} vias",
                f"{100 * worst_via[0]:.0f}% of {options.density_share:.0%} of the limit: {worst_via[1] or 'no via current'}"
                + (f"; {unfound} vias not in the DEF's list, taken as one cut" if unfound else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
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
        wires, cuts = read_def_grid(options.def_file, nets)
    except OSError as error:
        verdict(False, "inputs", str(error))
        return 1
    if not any(wires.values()):
        verdict(False, "inputs", f"no supply wires in {options.def_file}")
    for folder in options.run:
        check_run(folder, nets, wires, cuts, order, limits, kinds, options, verdict)
    print(f"check_grid: {len(failures)} failed" if failures else "check_grid: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
