#!/usr/bin/env python3
"""Transition faults that no launch-on-capture pattern can test, by cause, from the test model."""
import argparse
import collections
import sys

HELD = {"hold0": 0, "hold1": 1, "reset": 1, "scan_enable": 0}
CAUSES = (
    ("scan_enable", "scan enable (SCE pins and the scan-enable tree, 0 in both pulses)"),
    ("scan_data", "scan data (SCD pins and the logic that only feeds them)"),
    ("reset", "resets held inactive (``rst_n``, ``hresetn`` and their trees)"),
    ("test_pins", "other held pins (``test_mode``, ``hclk`` and what they fix)"),
    ("held_blocked", "blocked by a held value on every path"),
    ("macro", "macros (macro pins, logic only read by macros or only fed by macro outputs)"),
    ("read_registers", "read registers (logic launched only by registers that load a macro's word)"),
    ("held_inputs", "held inputs (logic fed only by inputs and tie cells)"),
    ("outputs", "observed only at output ports"),
)
OUT_OF_DENOMINATOR = (("unused", "unused (no path to a flop, a macro or an output)"),
                      ("tied", "tied (tie cells fix the site)"))


def fail(message):
    sys.exit(f"transition_ceiling FAIL {message}")


class Model:
    def __init__(self, path):
        self.names, self.types, self.inputs, self.outputs, self.nodes, self.chain_flops = [], [], [], [], [], set()
        ended = False
        header = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                key = fields[0]
                if not header:
                    if fields != ["recon-test-model", "1"]:
                        fail(f"{path} is not a test model")
                    header = True
                elif key == "nets":
                    self.names = [""] * int(fields[1])
                elif key == "net":
                    self.names[int(fields[1])] = fields[2]
                elif key == "type":
                    count = int(fields[3])
                    self.types.append((fields[2], fields[4:4 + count], fields[5 + count:]))
                elif key == "input":
                    self.inputs.append((int(fields[1]), fields[2], fields[3]))
                elif key == "output":
                    self.outputs.append((int(fields[1]), fields[2]))
                elif key == "node":
                    kind = fields[2]
                    if kind == "gate":
                        node = (kind, int(fields[3]), fields[4], int(fields[5]), [int(net) for net in fields[6:]], None)
                    elif kind in ("flop", "clockgate"):
                        node = (kind, -1, fields[4], int(fields[5]), [int(net) for net in fields[6:]], None)
                    elif kind == "macro_out":
                        node = (kind, -1, fields[3], int(fields[5]), [], fields[4])
                    elif kind == "macro_in":
                        node = (kind, -1, fields[3], -1, [int(fields[5])], fields[4])
                    elif kind == "const":
                        node = (kind, int(fields[3]), "const", int(fields[4]), [], None)
                    else:
                        fail(f"{path}:{number}: node kind {kind}")
                    self.nodes.append(node)
                elif key == "link":
                    self.chain_flops.add(int(fields[3]))
                elif key == "end":
                    ended = True
                elif key not in ("chain", "fault"):
                    fail(f"{path}:{number}: record {key} not known")
        if not ended:
            fail(f"{path} ends without 'end'")
        self.driver = [-1] * len(self.names)
        self.loads = [[] for _ in self.names]
        for index, (kind, _, _, output, inputs, _) in enumerate(self.nodes):
            if output >= 0:
                self.driver[output] = index
            for pin, net in enumerate(inputs):
                self.loads[net].append((index, pin))
        self.output_nets = {net for net, _ in self.outputs}
        self.passing = {}
        self.order = self.levelize()

    def combinational(self, index):
        return self.nodes[index][0] in ("gate", "clockgate")

    def levelize(self):
        waiting = [0] * len(self.nodes)
        ready = []
        for index, node in enumerate(self.nodes):
            if not self.combinational(index):
                continue
            waiting[index] = sum(1 for net in node[4] if self.driver[net] >= 0 and self.combinational(self.driver[net]))
            if waiting[index] == 0:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for reader, _ in self.loads[self.nodes[index][3]]:
                if self.combinational(reader):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        return order

    def evaluate(self, index, values):
        kind, type_index, _, _, inputs, _ = self.nodes[index]
        pins = [values[net] for net in inputs]
        if kind == "clockgate":
            return kleene_and(pins[2], kleene_or(pins[0], pins[1]))
        stack = []
        for token in self.types[type_index][2]:
            if token == "~":
                stack[-1] = None if stack[-1] is None else 1 - stack[-1]
            elif token in ("&", "|", "^"):
                right = stack.pop()
                stack[-1] = {"&": kleene_and, "|": kleene_or, "^": kleene_xor}[token](stack[-1], right)
            elif token in ("0", "1"):
                stack.append(int(token))
            else:
                stack.append(pins[int(token[1:])])
        return stack[0]

    def fixed_values(self, held_roles):
        """Values that the tie cells and the given held roles fix; None where unknown."""
        values = [None] * len(self.names)
        for net, _, role in self.inputs:
            if role in held_roles:
                values[net] = HELD[role]
        for kind, value, _, output, _, _ in self.nodes:
            if kind == "const":
                values[output] = value
        for index in self.order:
            values[self.nodes[index][3]] = self.evaluate(index, values)
        return values

    def passes(self, index, pin, values):
        """Whether pin of a gate can change its output with the other pins at values."""
        key = (index, pin, id(values))
        if key not in self.passing:
            self.passing[key] = self.try_pin(index, pin, values)
        return self.passing[key]

    def try_pin(self, index, pin, values):
        kind, _, _, _, inputs, _ = self.nodes[index]
        free = [other for other in range(len(inputs)) if other != pin and values[inputs[other]] is None]
        if len(free) > 8:
            return True
        trial = list(values[net] for net in inputs)
        for combination in range(1 << len(free)):
            for bit, other in enumerate(free):
                trial[other] = (combination >> bit) & 1
            results = []
            for forced in (0, 1):
                trial[pin] = forced
                results.append(self.evaluate_pins(index, trial))
            if results[0] != results[1] and None not in results:
                return True
        return False

    def evaluate_pins(self, index, pins):
        kind, type_index, _, _, _, _ = self.nodes[index]
        if kind == "clockgate":
            return kleene_and(pins[2], kleene_or(pins[0], pins[1]))
        stack = []
        for token in self.types[type_index][2]:
            if token == "~":
                stack[-1] = None if stack[-1] is None else 1 - stack[-1]
            elif token in ("&", "|", "^"):
                right = stack.pop()
                stack[-1] = {"&": kleene_and, "|": kleene_or, "^": kleene_xor}[token](stack[-1], right)
            elif token in ("0", "1"):
                stack.append(int(token))
            else:
                stack.append(pins[int(token[1:])])
        return stack[0]


def kleene_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else None


def kleene_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else None


def kleene_xor(a, b):
    return None if a is None or b is None else a ^ b


def sites_of(model):
    """Every fault site of the stuck-at list: each pin of each node but the constants."""
    sites = []
    for index, (kind, _, _, output, inputs, _) in enumerate(model.nodes):
        if kind == "const":
            continue
        if output >= 0:
            sites.append((index, -1))
        sites += [(index, pin) for pin in range(len(inputs))]
    return sites


def collapse(model, sites):
    """Transition classes: a buffer's input and output, an inverter's with the direction turned, and
    the two ends of a fanout-free connection. Returns the representative of each (site, direction)."""
    number = {site: position for position, site in enumerate(sites)}
    parent = list(range(2 * len(sites)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[max(first, second)] = min(first, second)

    for index, (kind, type_index, _, output, inputs, _) in enumerate(model.nodes):
        if kind != "gate" or len(inputs) != 1:
            continue
        program = model.types[type_index][2]
        if program not in (["i0"], ["i0", "~"]):
            continue
        invert = len(program) == 2
        source, target = number[(index, 0)], number[(index, -1)]
        for direction in (0, 1):
            union(2 * source + direction, 2 * target + (direction ^ invert))
    for net, readers in enumerate(model.loads):
        driver = model.driver[net]
        if len(readers) != 1 or net in model.output_nets or driver < 0 or model.nodes[driver][0] == "const":
            continue
        source, target = number[(driver, -1)], number[readers[0]]
        for direction in (0, 1):
            union(2 * source + direction, 2 * target + direction)
    return [find(item) for item in range(2 * len(sites))]


def run_program(program, pins):
    stack = []
    for token in program:
        if token == "~":
            stack[-1] = None if stack[-1] is None else 1 - stack[-1]
        elif token in ("&", "|", "^"):
            right = stack.pop()
            stack[-1] = {"&": kleene_and, "|": kleene_or, "^": kleene_xor}[token](stack[-1], right)
        elif token in ("0", "1"):
            stack.append(int(token))
        else:
            stack.append(pins[int(token[1:])])
    return stack[0]


def is_clock_mux(model, type_index):
    """A three-input cell that passes its first or second input as the third selects, whatever
    redundant terms its function carries."""
    _, inputs, program = model.types[type_index]
    return len(inputs) == 3 and all(
        run_program(program, [bits & 1, (bits >> 1) & 1, bits >> 2]) == ((bits >> 1) & 1 if bits >> 2 else bits & 1)
        for bits in range(8))


def clock_sites(model):
    """Pins and outputs of clk's network: buffers, clock multiplexer data pins, clock gate CLK, and
    the flop and macro clock pins that end it."""
    marked = set()
    pending = [net for net, _, role in model.inputs if role == "clock"]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for index, pin in model.loads[net]:
            kind, type_index, _, output, _, macro_pin = model.nodes[index]
            program = model.types[type_index][2] if kind == "gate" else None
            passes = program == ["i0"] or (kind == "gate" and pin < 2 and is_clock_mux(model, type_index)) or \
                (kind == "clockgate" and pin == 2)
            ends = (kind == "flop" and pin == 3) or (kind == "macro_in" and macro_pin in ("A_CLK", "A_BIST_CLK"))
            if not passes and not ends:
                continue
            marked.add((index, pin))
            if passes:
                marked.add((index, -1))
                if output not in seen:
                    seen.add(output)
                    pending.append(output)
    return marked


def classify(model, sites):
    """Cause of each site's untestability, or None where some pattern may test it. A clock-network
    site counts as testable: slow to rise, it misses the launch edge behind it, slow to fall, the
    capture edge."""
    ties = model.fixed_values(())
    roles = set(HELD)
    held = model.fixed_values(roles)
    without_scan = model.fixed_values(roles - {"scan_enable"})
    without_reset = model.fixed_values(roles - {"reset"})

    # nets that a flop can change between the pulses, forward through pins that pass
    varies = [False] * len(model.names)
    from_macro = [False] * len(model.names)
    for index, (kind, _, _, output, _, _) in enumerate(model.nodes):
        if kind == "flop":
            varies[output] = True
        if kind == "macro_out":
            from_macro[output] = True
    for index in model.order:
        kind, _, _, output, inputs, _ = model.nodes[index]
        from_macro[output] = any(from_macro[net] for net in inputs)
        if held[output] is None:
            varies[output] = any(varies[net] for net in inputs)

    # The read registers load their macro's unknown word at the launch edge, so only the other
    # flops launch a known transition.
    launches = [False] * len(model.names)
    for index, (kind, _, _, output, inputs, _) in enumerate(model.nodes):
        if kind == "flop" and not from_macro[inputs[0]]:
            launches[output] = True
    for index in model.order:
        output, inputs = model.nodes[index][3], model.nodes[index][4]
        if held[output] is None:
            launches[output] = any(launches[net] for net in inputs)

    # observation: the D and CLK pins of chain flops, back through pins that pass with the held values
    flop_pins = {0: "D", 1: "SCD", 2: "SCE", 3: "CLK", 4: "RESET_B"}
    observed = [False] * len(model.names)
    reaches = collections.defaultdict(set)
    pending = []

    def mark(net, what, table):
        if what not in table[net]:
            table[net].add(what)
            pending.append((net, what))

    seen = collections.defaultdict(set)
    for index, (kind, _, _, _, inputs, pin_name) in enumerate(model.nodes):
        if kind == "flop":
            for pin, net in enumerate(inputs):
                what = "scan_data" if pin == 1 else "observed" if index in model.chain_flops else None
                if what:
                    mark(net, what, seen)
        elif kind == "macro_in":
            mark(inputs[0], "macro", seen)
    for net in model.output_nets:
        mark(net, "outputs", seen)
    while pending:
        net, what = pending.pop()
        driver = model.driver[net]
        if driver < 0 or not model.combinational(driver):
            continue
        for pin, source in enumerate(model.nodes[driver][4]):
            if what == "observed" and not model.passes(driver, pin, held):
                mark(source, "blocked", seen)
            else:
                mark(source, what, seen)
    for net in range(len(model.names)):
        observed[net] = "observed" in seen[net]

    # pins of observation points count as observed through their own node
    def site_reach(index, pin):
        kind, _, _, output, inputs, _ = model.nodes[index]
        if pin < 0:
            return seen[output]
        if kind == "flop":
            if index not in model.chain_flops:
                return set()
            return {"scan_data"} if pin == 1 else {"observed"}
        if kind == "macro_in":
            return {"macro"}
        if not model.passes(index, pin, held):
            return {"blocked"} if seen[output] else set()
        return seen[output]

    used = [False] * len(model.names)
    for net in range(len(model.names)):
        used[net] = bool(seen[net])

    clock = clock_sites(model)
    causes = []
    for index, pin in sites:
        kind, _, _, output, inputs, _ = model.nodes[index]
        net = output if pin < 0 else inputs[pin]
        reach = site_reach(index, pin)
        if not reach:
            causes.append("unused")
        elif ties[net] is not None:
            causes.append("tied")
        elif kind == "flop" and pin == 2 or held[net] is not None and without_scan[net] is None:
            causes.append("scan_enable")
        elif kind == "flop" and pin == 1:
            causes.append("scan_data")
        elif kind == "flop" and pin == 4 or held[net] is not None and without_reset[net] is None:
            causes.append("reset")
        elif held[net] is not None:
            causes.append("test_pins")
        elif kind in ("macro_in", "macro_out"):
            causes.append("macro")
        elif "observed" not in reach:
            causes.append("held_blocked" if "blocked" in reach else "scan_data" if "scan_data" in reach
                          else "macro" if "macro" in reach else "outputs")
        elif not varies[net] and (index, pin) not in clock:
            causes.append("macro" if from_macro[net] else "held_inputs")
        elif not launches[net] and (index, pin) not in clock:
            causes.append("read_registers")
        else:
            causes.append(None)
    return causes


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("--out", help="table to write, else standard output")
    options = parser.parse_args()

    model = Model(options.model)
    sites = sites_of(model)
    roots = collapse(model, sites)
    causes = classify(model, sites)
    uncollapsed = collections.Counter()
    collapsed = collections.Counter()
    clock = clock_sites(model)
    for item, root in enumerate(roots):
        cause = causes[item >> 1] or "testable"
        uncollapsed[cause] += 1
        if root == item:
            collapsed[cause] += 1
        if cause == "testable" and sites[item >> 1] in clock:
            uncollapsed["clock"] += 1
            collapsed["clock"] += root == item
    total = (sum(collapsed.values()) - collapsed["clock"], sum(uncollapsed.values()) - uncollapsed["clock"])
    outside = [sum(table_[name] for name, _ in OUT_OF_DENOMINATOR) for table_ in (collapsed, uncollapsed)]
    untestable = [sum(table_[name] for name, _ in CAUSES) for table_ in (collapsed, uncollapsed)]
    denominator = [total[kind] - outside[kind] for kind in (0, 1)]

    rows = [[title, f"{collapsed[name]:,}", f"{uncollapsed[name]:,}"] for name, title in OUT_OF_DENOMINATOR]
    rows += [[title, f"{collapsed[name]:,}", f"{uncollapsed[name]:,}"] for name, title in CAUSES]
    rows.append(["untestable by launch-on-capture in all", f"{untestable[0]:,}", f"{untestable[1]:,}"])
    rows.append(["left, a pattern may test them", f"{collapsed['testable']:,}", f"{uncollapsed['testable']:,}"])
    rows.append(["of these on the clock network", f"{collapsed['clock']:,}", f"{uncollapsed['clock']:,}"])
    rows.append(["all transition faults", f"{total[0]:,}", f"{total[1]:,}"])
    rows.append(["test coverage ceiling", *(f"{100.0 * (denominator[kind] - untestable[kind]) / denominator[kind]:.2f}%"
                                           for kind in (0, 1))])
    clock_out = [collapsed["clock"], uncollapsed["clock"]]
    rows.append(["the same with the clock network untestable",
                 *(f"{100.0 * (denominator[kind] - untestable[kind] - clock_out[kind]) / denominator[kind]:.2f}%"
                   for kind in (0, 1))])
    lines = [f".. Generated by dft/transition_ceiling.py from {options.model}. Not edited by hand.", ""]
    lines += table(["transition faults", "collapsed", "uncollapsed"], rows)
    pins = collections.Counter()
    for (index, pin), cause in zip(sites, causes):
        kind = model.nodes[index][0]
        if kind == "flop" and pin in (1, 2, 4):
            pins[{1: "SCD", 2: "SCE", 4: "RESET_B"}[pin]] += 2
    gates = 2 * sum(1 for node in model.nodes if node[0] == "clockgate")
    lines += ["", f"Uncollapsed faults on the pins themselves: SCE {pins['SCE']:,} on the flops and {gates:,} on "
              f"the clock gates, SCD {pins['SCD']:,}, RESET_B {pins['RESET_B']:,} (every flop, tied or not)."]
    text = "\n".join(lines) + "\n"
    if options.out:
        with open(options.out, "w") as stream:
            stream.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
