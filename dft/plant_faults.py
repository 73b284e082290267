#!/usr/bin/env python3
"""Copies a gate netlist with a sample of stuck-at faults planted behind a run-time select."""
import argparse
import random
import re
import sys

# fault classes of the first fault files and of the current ones
CLASSES_FIRST = ("detected", "redundant", "tied_or_held", "macro_blocked", "not_detected", "possibly_detected",
                 "aborted")
CLASSES = ("detected", "possibly_detected", "unused", "tied", "blocked", "redundant", "untestable_held",
           "untestable_macro", "not_detected", "aborted")
FLOP_PINS = ("D", "SCD", "SCE", "CLK", "RESET_B")
CLOCK_GATE_PINS = ("GATE", "SCE", "CLK")
CELL_OUTPUTS = ("X", "Y", "Q", "GCLK", "L_HI", "L_LO")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
TOKEN = re.compile(r"\\\S+\s|\.\w+|[(){},]|[^\s(){},\\]+")
BUS_PIN = re.compile(r"(\w+)\[(\d+)\]$")


class PlantError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\")


class Model:
    """The parts of the test model that name fault sites."""

    def __init__(self, path):
        self.nets = []
        self.types = []
        self.nodes = []
        self.faults = []
        unread = []
        header = ended = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.split()
                key = fields[0]
                if not header:
                    header = fields == ["recon-test-model", "1"]
                    if not header:
                        raise PlantError(f"{path} is not a test model")
                elif ended:
                    unread.append(number)
                elif key == "net" and len(fields) == 3 and fields[1] == str(len(self.nets)):
                    self.nets.append(fields[2])
                elif key == "type" and len(fields) >= 5 and fields[3].isdigit() and fields[1] == str(len(self.types)):
                    self.types.append(fields[4:4 + int(fields[3])])
                elif key == "node" and len(fields) >= 5 and fields[1] == str(len(self.nodes)):
                    self.nodes.append(fields[2:])
                elif key == "fault" and len(fields) == 6 and fields[1] == str(len(self.faults)):
                    self.faults.append((int(fields[2]), int(fields[3]), int(fields[4])))
                elif key in ("nets", "input", "output", "chain", "link"):
                    pass
                elif key == "end" and len(fields) == 1:
                    ended = True
                else:
                    unread.append(number)
        if unread or not ended:
            raise PlantError(f"{path}: {len(unread)} lines not read{'' if ended else ', no end'}"
                             + (f", first line {unread[0]}" if unread else ""))

    def site(self, fault):
        """Instance, pin, whether the pin drives its net, the model's net and a label."""
        node_index, pin, _ = self.faults[fault]
        node = self.nodes[node_index]
        kind = node[0]
        if kind == "gate":
            instance, output, inputs = node[2], int(node[3]), [int(net) for net in node[4:]]
            pin_name = None if pin < 0 else self.types[int(node[1])][pin]
        elif kind == "flop":
            instance, output, inputs = node[2], int(node[3]), [int(net) for net in node[4:9]]
            pin_name = "Q" if pin < 0 else FLOP_PINS[pin]
        elif kind == "clockgate":
            instance, output, inputs = node[2], int(node[3]), [int(net) for net in node[4:7]]
            pin_name = "GCLK" if pin < 0 else CLOCK_GATE_PINS[pin]
        elif kind in ("macro_out", "macro_in"):
            instance, pin_name = node[1], node[2]
            output = int(node[3]) if kind == "macro_out" else -1
            inputs = [int(node[3])] if kind == "macro_in" else []
        else:
            raise PlantError(f"fault {fault} sits on a {kind} node, which the netlist has no instance for")
        net = self.nets[output if pin < 0 else inputs[pin]]
        label = f"{instance}/{pin_name or 'out'}"
        return instance, pin_name, pin < 0, net, label


def node_pins(node):
    """Output net and input nets of a node of the model."""
    kind = node[0]
    if kind == "gate":
        return int(node[3]), [int(net) for net in node[4:]]
    if kind == "flop":
        return int(node[3]), [int(net) for net in node[4:9]]
    if kind == "clockgate":
        return int(node[3]), [int(net) for net in node[4:7]]
    if kind == "macro_out":
        return int(node[3]), []
    if kind == "macro_in":
        return -1, [int(node[3])]
    return int(node[2]), []


def frozen_flops(model, faults):
    """For each fault that stops the clock of exactly one flop, that flop's instance: the generator
    counts such a fault detected only if it shows whether the flop powers up at 0 or at 1."""
    loads = {}
    for index, node in enumerate(model.nodes):
        for pin, net in enumerate(node_pins(node)[1]):
            loads.setdefault(net, []).append((index, pin))
    frozen = {}
    for fault in faults:
        node_index, pin, _ = model.faults[fault]
        node = model.nodes[node_index]
        output, inputs = node_pins(node)
        if node[0] == "flop":
            if pin == 3:
                frozen[fault] = node[2]
            continue
        if node[0] == "clockgate" and pin in (0, 1):
            continue
        pending = [output] if output >= 0 else []
        seen, flops, clock = set(), set(), True
        while pending and clock and len(seen) < 5000:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, load_pin in loads.get(net, []):
                kind = model.nodes[load][0]
                if kind == "flop":
                    clock = clock and load_pin == 3
                    flops.add(load)
                elif kind == "clockgate":
                    clock = clock and load_pin == 2
                    pending.append(node_pins(model.nodes[load])[0])
                elif kind == "gate":
                    pending.append(node_pins(model.nodes[load])[0])
        if clock and not pending and len(flops) == 1:
            frozen[fault] = model.nodes[flops.pop()][2]
    return frozen


def read_classes(path, count):
    """Class, first detecting pattern and shift flag of each fault of the fault file, and the set of
    class names that the file keeps to."""
    classes = []
    unread = []
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if not lines or lines[0] not in (["recon-stuck-at-faults", "1"], ["recon-stuck-at-faults", "2"]) \
            or lines[-1] != ["end"]:
        raise PlantError(f"{path} is not a fault file of version 1 or 2 with an end line")
    names = set(CLASSES_FIRST) | set(CLASSES)
    for fields in lines[1:-1]:
        if len(fields) == 5 and fields[0] == "fault" and fields[1] == str(len(classes)) and fields[2] in names \
                and re.fullmatch(r"-?\d+", fields[3]) and fields[4] in ("0", "1"):
            classes.append((fields[2], int(fields[3]), int(fields[4])))
        else:
            unread.append(" ".join(fields)[:60])
    if unread:
        raise PlantError(f"{path}: {len(unread)} lines not read, first: {unread[0]}")
    if len(classes) != count:
        raise PlantError(f"{path} classifies {len(classes)} faults, the model has {count}")

    # One file must keep to one set of class names, and version 2 to the current set.
    used = {entry[0] for entry in classes}
    if lines[0][1] == "1" and used <= set(CLASSES_FIRST):
        known = CLASSES_FIRST
    elif used <= set(CLASSES):
        known = CLASSES
    else:
        raise PlantError(f"{path} mixes the class names of both versions: {', '.join(sorted(used))}")
    return classes, known


def choose(classes, known, count, seed, early):
    """A random sample, topped up so that it holds a member of every class, a detected shift fault, a
    detected fault of the other kind found by one of the first patterns and, with the current classes,
    a fault that the chain test (pattern 0) detects first. A group without members is noted."""
    generator = random.Random(seed)
    chosen = set(generator.sample(range(len(classes)), min(count, len(classes))))
    wanted = [(f"class {name}", lambda entry, name=name: entry[0] == name) for name in known]
    wanted.append(("detected by a shift fault", lambda entry: entry[0] == "detected" and entry[2] == 1))
    wanted.append((f"detected by patterns 0 to {early - 1} without a shift fault",
                   lambda entry: entry[0] == "detected" and entry[2] == 0 and entry[1] < early))
    if known == CLASSES:
        wanted.append(("detected first by the chain test", lambda entry: entry[0] == "detected" and entry[1] == 0))
    notes = []
    for label, test in wanted:
        if not any(test(classes[fault]) for fault in chosen):
            candidates = [fault for fault, entry in enumerate(classes) if test(entry)]
            if candidates:
                chosen.add(generator.choice(candidates))
            else:
                notes.append(f"plant_faults: no fault {label}, skipped")
    return sorted(chosen), notes


def tokens_to_connections(body):
    """Pin connections of an instance as [pin, expression], an expression being a list of
    elements and a flag for a concatenation."""
    tokens = TOKEN.findall(body)
    connections = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if not token.startswith(".") or tokens[position + 1:position + 2] != ["("]:
            raise PlantError(f"connection not read at {token}")
        pin = token[1:]
        position += 2
        elements, concatenation = [], False
        while tokens[position] != ")":
            if tokens[position] in ("{", "}"):
                concatenation = True
            elif tokens[position] != ",":
                elements.append(tokens[position])
            position += 1
        connections.append([pin, elements, concatenation])
        position += 1
    return connections


def render(cell, name, connections):
    parts = []
    for pin, elements, concatenation in connections:
        text = ", ".join(elements)
        parts.append(f".{pin}({{{text}}})" if concatenation else f".{pin}({text})")
    return f" {cell} {name}(" + ",\n    ".join(parts) + ")"


def plant(text, model, faults):
    """The netlist text with each fault planted, selected by its position in faults (from 1)."""
    frozen = frozen_flops(model, faults)
    wanted = {}
    for select, fault in enumerate(faults, 1):
        wanted.setdefault(model.site(fault)[0], []).append((select, fault))
    found = {}
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        if name in wanted:
            end = text.index(";", match.end())
            found[name] = (match.start(), end, match.group(1), match.group(2).rstrip() + " ",
                           text[match.end():text.rindex(")", match.start(), end)])
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise PlantError(f"{len(missing)} fault sites not in the netlist, first: {missing[0]}")

    wires, assigns, origin = [], [], {}
    edits = []
    for instance, entries in wanted.items():
        start, end, cell, name, body = found[instance]
        connections = tokens_to_connections(body)
        by_pin = {pin: (elements, concatenation) for pin, elements, concatenation in connections}
        for select, fault in entries:
            _, pin, drives, net, label = model.site(fault)
            value = model.faults[fault][2]
            bit = None
            if pin is None:
                pin = next((candidate for candidate in CELL_OUTPUTS if candidate in by_pin
                            and plain(origin.get(by_pin[candidate][0][0], by_pin[candidate][0][0])) == net), None)
                if pin is None:
                    raise PlantError(f"{label}: no output pin of {instance} drives {net}")
            match = BUS_PIN.match(pin)
            if pin not in by_pin and match:
                pin, bit = match.group(1), int(match.group(2))
            if pin not in by_pin:
                raise PlantError(f"{label}: {instance} has no pin {pin}")
            elements, _ = by_pin[pin]
            slot = 0 if bit is None else len(elements) - 1 - bit
            if not 0 <= slot < len(elements):
                raise PlantError(f"{label}: bit {bit} is not on a pin of {len(elements)} bits")
            element = elements[slot]
            if plain(origin.get(element, element)) != net:
                raise PlantError(f"{label}: the netlist connects {plain(element)}, the model {net}")
            wire = f"planted_{select}"
            wires.append(f" wire {wire};")
            origin[wire] = origin.get(element, element)
            elements[slot] = wire
            stuck = f"1'b{value}"
            if drives:
                assigns.append(f" assign {element} = planted_fault == {select} ? {stuck} : {wire};")
            else:
                assigns.append(f" assign {wire} = planted_fault == {select} ? {stuck} : {element};")
        edits.append((start, end, render(cell, name, connections)))

    pieces = []
    cursor = 0
    for start, end, replacement in sorted(edits):
        pieces += [text[cursor:start], replacement]
        cursor = end
    pieces.append(text[cursor:])
    text = "".join(pieces)

    header_end = text.index(");", text.index("module ")) + 2
    closing = text.rindex("endmodule")
    declarations = "\n reg [31:0] planted_fault;\n" + "\n".join(wires) + "\n"
    # The power-up value of a flop whose clock the fault stops, set in the cell model's state IQ
    power_up = []
    for select, fault in enumerate(faults, 1):
        if fault in frozen:
            flop = "\\" + frozen[fault] + " "
            power_up.append(f"  if (planted_fault == {select} && $test$plusargs(\"power_up_one\")) {flop}.IQ = 1'b1;")
            power_up.append(f"  if (planted_fault == {select} && $test$plusargs(\"power_up_zero\")) {flop}.IQ = 1'b0;")
    selection = ("\n // +fault=N turns on fault N of the list; none or 0 leaves the netlist fault-free\n"
                 " initial begin\n"
                 "  if (!$value$plusargs(\"fault=%d\", planted_fault)) planted_fault = 0;\n"
                 + "".join(line + "\n" for line in power_up) + " end\n"
                 + "\n".join(assigns) + "\n")
    return text[:header_end] + declarations + text[header_end:closing] + selection + text[closing:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("model")
    parser.add_argument("faults", help="the fault file with each fault's class")
    parser.add_argument("output", help="the planted netlist")
    parser.add_argument("sample", help="list of the planted faults")
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--early", type=int, default=5, help="patterns always in the pattern check's sample")
    parser.add_argument("--only", help="these fault numbers, separated by commas, instead of a sample")
    options = parser.parse_args()

    try:
        model = Model(options.model)
        classes, known = read_classes(options.faults, len(model.faults))
        notes = []
        if options.only:
            chosen = sorted({int(fault) for fault in options.only.split(",")})
            if chosen[0] < 0 or chosen[-1] >= len(classes):
                raise PlantError(f"fault numbers run from 0 to {len(classes) - 1}")
        else:
            chosen, notes = choose(classes, known, options.count, options.seed, options.early)
        with open(options.netlist) as stream:
            text = stream.read()
        if text.count("endmodule") != 1:
            raise PlantError(f"{options.netlist} is not a flat netlist of one module")
        planted = plant(text, model, chosen)
    except (PlantError, OSError) as error:
        sys.exit(f"plant_faults FAIL {error}")

    with open(options.output, "w") as stream:
        stream.write(f"// Generated by dft/plant_faults.py from {options.netlist}, {len(chosen)} faults\n")
        stream.write(planted)
    with open(options.sample, "w") as stream:
        stream.write("# select fault class pattern shift value site\n")
        for select, fault in enumerate(chosen, 1):
            cls, pattern, shift = classes[fault]
            stream.write(f"{select} {fault} {cls} {pattern} {shift} {model.faults[fault][2]} {model.site(fault)[4]}\n")
    for note in notes:
        print(note)
    counts = {}
    for fault in chosen:
        counts[classes[fault][0]] = counts.get(classes[fault][0], 0) + 1
    print(f"plant_faults {len(chosen)} of {len(classes)} faults planted in {options.output}: "
          + ", ".join(f"{count} {name}" for name, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
