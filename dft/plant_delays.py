#!/usr/bin/env python3
"""Copies a gate netlist with late transitions planted on chosen pins behind a run-time select."""
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from plant_faults import INSTANCE, PlantError, plain, render, tokens_to_connections  # noqa: E402

OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "Z")
AND_TYPE = re.compile(r"sg13g2_n?and\d+b?_\d+$")
LOGIC = re.compile(r"sg13g2_(n?and|n?or|xn?or|a2\d*o|o2\d*a|mux)")
FAULT_KINDS = ("str", "stf")
SITES_HEADER = ["recon-transition-sites", "1"]
CLASSES = ("detected", "unused", "tied", "blocked", "redundant", "untestable_macro", "untestable_loc", "not_detected",
           "aborted")
CLOCK_PINS = ("CLK", "A_CLK", "A_BIST_CLK")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")


class Site:
    def __init__(self, kind, instance, pin, delay):
        self.kind = kind
        self.instance = instance
        self.pin = pin
        self.delay = delay

    def label(self):
        return f"{self.kind} {self.instance}/{self.pin} {self.delay:g} ns"


def parse_site(text):
    """KIND:INSTANCE/PIN:NS, such as str:_3176_/Y:8"""
    match = re.fullmatch(r"(str|stf):(.+)/(\w+):(\d+(?:\.\d+)?)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text} is not KIND:INSTANCE/PIN:NS")
    return Site(match.group(1), match.group(2), match.group(3), float(match.group(4)))


def read_sites(path):
    """Transition faults of the generator's readable list as (index, kind, site, class, pattern)."""
    faults, unread = [], []
    with open(path) as stream:
        lines = [(number, line.split()) for number, line in enumerate(stream, 1) if line.strip()]
    if not lines or lines[0][1] != SITES_HEADER or lines[-1][1] != ["end"]:
        raise PlantError(f"{path} is not a transition fault listing of version 1 with an end line")
    for number, fields in lines[1:-1]:
        if len(fields) == 5 and fields[0] == str(len(faults)) and fields[1] in FAULT_KINDS and fields[3] in CLASSES \
                and re.fullmatch(r"-?\d+", fields[4]):
            faults.append((int(fields[0]), fields[1], fields[2], fields[3], int(fields[4])))
        else:
            unread.append(f"line {number}: {' '.join(fields)[:60]}")
    if unread:
        raise PlantError(f"{path}: {len(unread)} lines not read, first: {unread[0]}")
    if not faults:
        raise PlantError(f"{path} lists no transition faults")
    return faults


def clock_nets(found):
    """Nets in the fan-in of a clock pin, through clock gates' CLK pins only, so that their enables
    stay out. A delay there would swallow the 3.6 ns pulses, where the generator takes a late rise on
    the clock as a missed launch edge alone."""
    drivers, pins = {}, {}
    for name, (_, _, cell, _, body) in found.items():
        connections = {pin: elements for pin, elements, _ in tokens_to_connections(body)}
        pins[name] = (cell, connections)
        for pin in OUTPUT_PINS + ("GCLK",):
            for element in connections.get(pin, []):
                drivers[plain(element)] = name
    pending = [plain(element) for cell, connections in pins.values() for pin in CLOCK_PINS
               for element in connections.get(pin, [])]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        cell, connections = pins[driver]
        inputs = ("CLK",) if CLOCK_GATE.match(cell) else [pin for pin in connections if pin not in OUTPUT_PINS]
        pending += [plain(element) for pin in inputs for element in connections.get(pin, [])]
    return seen, pins


def instances(text):
    """Cell and pin connections of every instance, by plain name."""
    found = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) == "module":
            continue
        end = text.index(";", match.end())
        found[plain(match.group(2))] = (match.start(), end, match.group(1), match.group(2).rstrip() + " ",
                                        text[match.end():text.rindex(")", match.start(), end)])
    return found


def choose(faults, cells, kinds, rule, seed, count, clocked):
    """Detected faults of the rule, first detected by a transition pattern: 'output' for a
    slow-to-rise on the output of a logic gate (no buffer, inverter or flop, so never a clock net),
    'and_input' for a slow-to-fall on an input of an AND or NAND cell, 'logic' for either kind on
    any pin of a logic gate."""
    candidates = []
    for index, kind, site, cls, pattern in faults:
        if cls != "detected" or not 0 <= pattern < len(kinds) or kinds[pattern] != "transition" or "/" not in site:
            continue
        instance, pin = site.rsplit("/", 1)
        cell = cells.get(instance)
        if cell is None or (instance, pin) in clocked:
            continue
        if rule == "output" and kind == "str" and pin in OUTPUT_PINS and LOGIC.match(cell):
            candidates.append((index, kind, site, pattern))
        elif rule == "and_input" and kind == "stf" and AND_TYPE.match(cell) and pin not in OUTPUT_PINS:
            candidates.append((index, kind, site, pattern))
        elif rule == "logic" and LOGIC.match(cell):
            candidates.append((index, kind, site, pattern))
    if not candidates:
        raise PlantError(f"no detected transition fault fits the rule {rule}")
    # one fault a pin, since the sites of one pin share its wire
    chosen, pins = [], set()
    for candidate in random.Random(seed).sample(candidates, len(candidates)):
        if candidate[2] not in pins:
            chosen.append(candidate)
            pins.add(candidate[2])
        if len(chosen) == count:
            break
    return chosen


def plant(text, sites):
    """The netlist text with each site's late transition, turned on by +delay=N (N from 1). Sites on
    one pin share its wire and differ in their delay."""
    found = instances(text)
    by_pin = {}
    for select, site in enumerate(sites, 1):
        by_pin.setdefault((site.instance, site.pin), []).append((select, site))
    wires, assigns, edits = [], [], {}
    for number, ((instance, pin), entries) in enumerate(by_pin.items(), 1):
        if instance not in found:
            raise PlantError(f"{instance} is not an instance of the netlist")
        start, end, cell, name, body = found[instance]
        if instance not in edits:
            edits[instance] = (start, end, cell, name, tokens_to_connections(body))
        connection = next((entry for entry in edits[instance][4] if entry[0] == pin), None)
        if connection is None or len(connection[1]) != 1 or connection[2]:
            raise PlantError(f"{instance} ({cell}) has no single-bit pin {pin}")
        element = connection[1][0]
        near = f"delayed_pin_{number}"
        connection[1][0] = near
        wires.append(f" wire {near};")
        source = near if pin in OUTPUT_PINS else element
        chosen = source
        for select, site in reversed(entries):
            # A rise delay is the first of a continuous assignment's pair and a fall delay the second.
            # The assignment's delay is inertial, so a pulse shorter than it is lost, as in a slow gate.
            rise, fall = (site.delay, 0.0) if site.kind == "str" else (0.0, site.delay)
            late = f"delayed_{select}"
            wires.append(f" wire {late};")
            assigns.append(f" assign #({rise:g}, {fall:g}) {late} = {source};")
            chosen = f"planted_delay == {select} ? {late} : {chosen}"
        assigns.append(f" assign {element if pin in OUTPUT_PINS else near} = {chosen};")

    pieces, cursor = [], 0
    for start, end, cell, name, connections in sorted(edits.values()):
        pieces += [text[cursor:start], render(cell, name, connections)]
        cursor = end
    pieces.append(text[cursor:])
    text = "".join(pieces)
    header_end = text.index(");", text.index("module ")) + 2
    closing = text.rindex("endmodule")
    declarations = "\n reg [31:0] planted_delay;\n" + "\n".join(wires) + "\n"
    selection = ("\n // +delay=N turns on late transition N; none or 0 leaves the netlist as it was\n"
                 " initial if (!$value$plusargs(\"delay=%d\", planted_delay)) planted_delay = 0;\n"
                 + "\n".join(assigns) + "\n")
    return text[:header_end] + declarations + text[header_end:closing] + selection + text[closing:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output", help="the netlist with the planted delays")
    parser.add_argument("list", help="the planted sites, one a select")
    parser.add_argument("--site", type=parse_site, action="append", default=[], help="KIND:INSTANCE/PIN:NS")
    parser.add_argument("--sites", help="the generator's readable transition fault list")
    parser.add_argument("--patterns", help="the pattern file whose kinds tell which patterns are transition ones")
    parser.add_argument("--choose", action="append", default=[], choices=("output", "and_input", "logic"),
                        help="detected faults of this rule from --sites, each planted at each of --delays")
    parser.add_argument("--count", type=int, default=1, help="faults of each rule")
    parser.add_argument("--delays", default="8", help="delays in ns for each chosen fault, separated by commas")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    try:
        with open(options.netlist) as stream:
            text = stream.read()
        if text.count("endmodule") != 1:
            raise PlantError(f"{options.netlist} is not a flat netlist of one module")
        found = instances(text)
        cells = {name: entry[2] for name, entry in found.items()}
        sites = list(options.site)
        origins = [("-", "-")] * len(sites)
        if options.choose:
            if not options.sites or not options.patterns:
                raise PlantError("--choose needs --sites and --patterns")
            from pattern_bench import PatternError, PatternFile
            try:
                kinds = PatternFile(options.patterns, keep=lambda count: set()).kinds
            except PatternError as error:
                raise PlantError(f"{options.patterns}: {error}")
            faults = read_sites(options.sites)
            nets, pins = clock_nets(found)
            clocked = {(name, pin) for name, (_, connections) in pins.items() for pin, elements in connections.items()
                       if any(plain(element) in nets for element in elements)}
            delays = [float(value) for value in options.delays.split(",")]
            for rule in options.choose:
                for index, kind, site, pattern in choose(faults, cells, kinds, rule, options.seed, options.count,
                                                         clocked):
                    instance, pin = site.rsplit("/", 1)
                    origins += [(str(index), str(pattern))] * len(delays)
                    sites += [Site(kind, instance, pin, delay) for delay in delays]
        if not sites:
            raise PlantError("no site to plant")
        planted = plant(text, sites)
    except (PlantError, OSError) as error:
        sys.exit(f"plant_delays FAIL {error}")

    with open(options.output, "w") as stream:
        stream.write(f"// Generated by dft/plant_delays.py from {options.netlist}, {len(sites)} late transitions\n")
        stream.write(planted)
    with open(options.list, "w") as stream:
        stream.write("# select kind site delay_ns fault pattern cell\n")
        for select, (site, (fault, pattern)) in enumerate(zip(sites, origins), 1):
            stream.write(f"{select} {site.kind} {site.instance}/{site.pin} {site.delay:g} {fault} {pattern} "
                         f"{cells[site.instance]}\n")
    for select, (site, (fault, pattern)) in enumerate(zip(sites, origins), 1):
        print(f"plant_delays {select}: {site.label()} ({cells[site.instance]})"
              + ("" if fault == "-" else f", transition fault {fault}, first detected by pattern {pattern}"))


if __name__ == "__main__":
    main()
