"""Power of the sign-off power runs by group: clock network, registers, logic and macros."""
import argparse
import json
import math
import os
import re
import sys

CLOCK_PORTS = ("clk", "hclk")
GROUPS = ("clock network", "registers", "combinational logic", "macros")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ("internal_power", "switching_power", "leakage_power", "power")
# the report keeps full floats, so the sum of the instances must meet it to well under a microwatt
TOLERANCE_MW = 1e-4

# Liberty and Verilog tokens
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]|[^{};"/]+|/', re.S)
HEADER_TEXT = re.compile(r"^([A-Za-z_]\w*)\s*\((.*)\)$", re.S)
ATTRIBUTE = re.compile(r"^\s*([A-Za-z_]\w*)\s*:\s*(.*?)\s*$")
NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.S | re.X)


class InputError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind, self.names = kind, names
        self.values = {}
        self.groups = []

    def value(self, name, default=""):
        return self.values.get(name, default)


def read_liberty(path):
    """Groups and simple attributes of a Liberty file; complex attributes are skipped."""
    try:
        with open(path, errors="replace") as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    top = Group("file", [])
    stack, pending, line = [top], "", 1
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token.startswith("/*"):
            line += token.count("\n")
            continue
        if token not in "{};":
            pending += token
            line += token.count("\n")
            continue
        # an attribute may lack its semicolon and end at the end of its line instead
        lines = []
        for text_line in re.sub(r"\\\r?\n", " ", pending).splitlines():
            attribute = ATTRIBUTE.match(text_line)
            if attribute:
                stack[-1].values[attribute.group(1)] = attribute.group(2).strip('"').strip()
            elif text_line.strip():
                lines.append(text_line.strip())
        statement = " ".join(lines)
        pending = ""
        if token == "{":
            header = HEADER_TEXT.match(statement)
            if not header:
                raise InputError(f"{path}:{line}: group {statement[:40]} not read")
            names = [name.strip().strip('"') for name in header.group(2).split(",") if name.strip()]
            group = Group(header.group(1), names)
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if token == "}":
            if len(stack) == 1:
                raise InputError(f"{path}:{line}: unmatched }}")
            stack.pop()
    if len(stack) > 1 or pending.strip():
        raise InputError(f"{path}:{line}: file ends inside the {stack[-1].kind} group")
    return top


class Pin:
    def __init__(self, group):
        self.direction = group.value("direction")
        self.clock = group.value("clock") == "true"
        self.gate_clock = group.value("clock_gate_clock_pin") == "true"


def read_cells(paths):
    """Kind of every cell (logic, gate, register, macro) and its pins."""
    cells = {}
    for path in paths:
        libraries = [group for group in read_liberty(path).groups if group.kind == "library"]
        if not libraries:
            raise InputError(f"{path}: no library group")
        for cell in (group for library in libraries for group in library.groups if group.kind == "cell"):
            pins = {}
            for group in cell.groups:
                if group.kind in ("pin", "bus", "bundle"):
                    members = [member for member in group.groups if member.kind == "pin"]
                    if not group.value("direction") and members:
                        group.values["direction"] = members[0].value("direction")
                    for name in group.names:
                        pins[name] = Pin(group)
            kinds = {group.kind for group in cell.groups}
            if cell.names[0].startswith("RM_"):
                kind = "macro"
            elif cell.value("clock_gating_integrated_cell"):
                kind = "gate"
            elif kinds & {"ff", "latch", "ff_bank", "latch_bank", "statetable"}:
                kind = "register"
            else:
                kind = "logic"
            cells[cell.names[0]] = (kind, pins)
    return cells


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.ranges = {}
        self.alias = {}
        self.cell = {}
        self.sinks = {}
        self.outputs = {}
        self.driver = {}
        self.read()

    def fail(self, line, message):
        raise InputError(f"{self.path}:{line}: {message}")

    def statements(self, text):
        statement, line, start = [], 1, 1
        for match in NETLIST_TOKEN.finditer(text):
            kind, token = match.lastgroup, match.group()
            if kind in ("space", "comment"):
                line += token.count("\n")
                continue
            if kind == "other":
                self.fail(line, f"character {token!r} not read")
            if not statement:
                start = line
            if token == ";":
                yield start, statement
                statement = []
            elif token == "endmodule" and not statement:
                yield line, [(kind, token)]
            else:
                statement.append((kind, token[1:] if token.startswith("\\") else token))
        if statement:
            self.fail(start, "statement without its semicolon at the end of the file")

    def read(self):
        try:
            with open(self.path) as stream:
                text = stream.read()
        except OSError as error:
            raise InputError(f"{self.path}: {error.strerror}") from None
        modules = 0
        for line, statement in self.statements(text):
            keyword = statement[0][1]
            if keyword == "module":
                modules += 1
                if modules > 1:
                    self.fail(line, "a second module; the netlist must be flat")
            elif keyword == "endmodule":
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                self.declaration(line, statement)
            elif keyword == "assign":
                self.assign(line, statement)
            else:
                self.instance(line, statement)
        if not modules:
            self.fail(1, "no module")

    def declaration(self, line, statement):
        keyword, rest = statement[0][1], statement[1:]
        bits = None
        if rest and rest[0][1] == "[":
            if len(rest) < 5 or rest[2][1] != ":" or rest[4][1] != "]":
                self.fail(line, f"{keyword} range not read")
            bits = (int(rest[1][1]), int(rest[3][1]))
            rest = rest[5:]
        for position, (kind, token) in enumerate(rest):
            if position % 2:
                if token != ",":
                    self.fail(line, f"{keyword} declaration not read at {token}")
                continue
            if kind != "name":
                self.fail(line, f"{keyword} declaration not read at {token}")
            if bits:
                self.ranges[token] = bits
            if keyword != "wire":
                self.ports[token] = keyword

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, line, tokens):
        """Nets of a connection, most significant first; constants give None."""
        if not tokens:
            return []
        if tokens[0][1] == "{":
            if tokens[-1][1] != "}":
                self.fail(line, "concatenation not closed")
            nets, part, depth = [], [], 0
            for kind, token in tokens[1:-1]:
                depth += (token == "{") - (token == "}")
                if token == "," and depth == 0:
                    nets += self.expression(line, part)
                    part = []
                else:
                    part.append((kind, token))
            return nets + self.expression(line, part)
        if len(tokens) == 1 and tokens[0][0] == "number":
            width = tokens[0][1].split("'")[0]
            return [None] * int(width or 1) if "'" in tokens[0][1] else [None]
        if tokens[0][0] != "name":
            self.fail(line, f"connection {tokens[0][1]} not read")
        name = tokens[0][1]
        if len(tokens) == 1:
            return self.bits(name)
        if len(tokens) == 4 and tokens[1][1] == "[" and tokens[3][1] == "]" and tokens[2][0] == "number":
            return [f"{name}[{tokens[2][1]}]"]
        if len(tokens) == 6 and tokens[1][1] == "[" and tokens[3][1] == ":" and tokens[5][1] == "]":
            high, low = int(tokens[2][1]), int(tokens[4][1])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.fail(line, f"connection {' '.join(token for _, token in tokens)[:60]} not read")

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def assign(self, line, statement):
        if len(statement) < 4 or statement[2][1] != "=":
            self.fail(line, "assign not read")
        left = self.expression(line, statement[1:2])
        right = self.expression(line, statement[3:])
        if len(left) != 1 or len(right) != 1 or right[0] is None:
            self.fail(line, "only an assign of one net to another is read")
        if self.net(left[0]) != self.net(right[0]):
            self.alias[self.net(left[0])] = self.net(right[0])

    def instance(self, line, statement):
        if len(statement) < 4 or statement[0][0] != "name" or statement[1][0] != "name" \
                or statement[2][1] != "(" or statement[-1][1] != ")":
            self.fail(line, f"statement {' '.join(token for _, token in statement[:4])[:60]} not read")
        cell, name = statement[0][1], statement[1][1]
        if cell not in self.cells:
            self.fail(line, f"cell {cell} of {name} has no Liberty model")
        if name in self.cell:
            self.fail(line, f"instance {name} appears twice")
        self.cell[name] = cell
        pins = self.cells[cell][1]
        body, position = statement[3:-1], 0
        while position < len(body):
            if body[position][1] == ",":
                position += 1
                continue
            if body[position][1] != "." or position + 2 >= len(body) or body[position + 2][1] != "(":
                self.fail(line, f"connection of {name} not read; only named connections are")
            pin = body[position + 1][1]
            if pin not in pins:
                self.fail(line, f"{name}: {cell} has no pin {pin}")
            depth, end = 0, position + 2
            while True:
                depth += (body[end][1] == "(") - (body[end][1] == ")")
                if depth == 0:
                    break
                end += 1
                if end >= len(body):
                    self.fail(line, f"connection {pin} of {name} not closed")
            for net in self.expression(line, body[position + 3:end]):
                if net is None:
                    continue
                if pins[pin].direction == "output":
                    self.outputs.setdefault(name, []).append(net)
                    self.driver[net] = name
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
            position = end + 1

    def resolve(self):
        if not self.alias:
            return
        sinks = {}
        for net, pins in self.sinks.items():
            sinks.setdefault(self.net(net), []).extend(pins)
        self.sinks = sinks
        self.driver = {self.net(net): name for net, name in self.driver.items()}
        self.outputs = {name: [self.net(net) for net in nets] for name, nets in self.outputs.items()}


def clock_network(netlist, cells):
    """Cells that carry clk and hclk to the register and macro clock pins.

    The walk goes forward from the ports through logic cells, and through clock gates from
    their clock pin, and stops at registers and macros. It then goes back from the clock pins
    that it reached, so that logic fed by a clock net stays out unless it leads to a clock pin.
    A buffer on a clock net whose output has no load is still counted with the tree.
    """
    reached = {}
    endpoints = set()
    other_pins = 0
    queue = [netlist.net(port) for port in CLOCK_PORTS if netlist.ports.get(port) == "input"]
    if len(queue) != len(CLOCK_PORTS):
        raise InputError(f"{netlist.path}: {' and '.join(CLOCK_PORTS)} are not both inputs of the module")
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in netlist.sinks.get(net, ()):
            kind, pins = cells[netlist.cell[name]]
            if kind in ("register", "macro") or (kind == "gate" and not pins[pin].gate_clock):
                if pins[pin].clock and kind != "gate":
                    endpoints.add((name, pin, net))
                else:
                    other_pins += 1
                continue
            reached.setdefault(name, set()).add(net)
            for output in netlist.outputs.get(name, ()):
                if output not in seen:
                    seen.add(output)
                    queue.append(output)

    # back from the clock pins
    network = set()
    queue = list({net for _, _, net in endpoints})
    seen = set(queue)
    while queue:
        driver = netlist.driver.get(queue.pop())
        if driver is None or driver not in reached or driver in network:
            continue
        network.add(driver)
        for net in reached[driver] - seen:
            seen.add(net)
            queue.append(net)
    unloaded = {name for name in reached.keys() - network if netlist.outputs.get(name)
                and not any(netlist.sinks.get(net) for net in netlist.outputs[name])}
    off_path = len(reached) - len(network) - len(unloaded)
    return network, unloaded, {(name, pin) for name, pin, _ in endpoints}, off_path, other_pins


def clock_pins(netlist, cells):
    """Connected clock pins of every register and macro, as (instance, pin) pairs."""
    pins = set()
    for sinks in netlist.sinks.values():
        for name, pin in sinks:
            kind, cell_pins = cells[netlist.cell[name]]
            if kind in ("register", "macro") and cell_pins[pin].clock:
                pins.add((name, pin))
    return pins


def read_power(path, netlist, problems):
    """Power of each instance in mW (internal, switching, leakage, total)."""
    try:
        stream = open(path)
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return None
    rows = {}
    count = len(problems)
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            problems.append(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, text in enumerate(stream, start=2):
            fields = text.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                name, cell = fields[0], fields[1]
                values = [float(field) * 1e3 for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                problems.append(f"{path}:{number}: line not read: {text.strip()[:80]}")
                continue
            if name not in netlist.cell:
                problems.append(f"{path}:{number}: instance {name} is not in the netlist")
            elif netlist.cell[name] != cell:
                problems.append(f"{path}:{number}: {name} is {cell} here and {netlist.cell[name]} in the netlist")
            elif name in rows:
                problems.append(f"{path}:{number}: instance {name} appears twice")
            elif abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-12:
                problems.append(f"{path}:{number}: total of {name} is not the sum of its parts")
            else:
                rows[name] = values
    missing = netlist.cell.keys() - rows.keys()
    if missing and len(problems) == count:
        problems.append(f"{path}: {len(missing)} netlist instances have no line, such as {min(missing)}")
    return rows


def read_report(path, problems):
    """Name, workload and power figures in mW of a sign-off run's report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
        power = report["checks"]["power"]
        figures = {key: float(power["figures"][f"{key}_mw"]["value"]) for key in FIGURES}
        texts = [item["text"] for item in power["items"] if item["name"] == "total"]
        label = report["name"]
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return None, None
    except (ValueError, KeyError, TypeError) as error:
        problems.append(f"{path}: power figures not read ({error})")
        return None, None
    match = re.search(r"on the run (\S+), mode", texts[0] if texts else "")
    return label + (f" {match.group(1)}" if match else ""), figures


def counted(count, noun, plural=None):
    return f"{count} {noun if count == 1 else plural or noun + 's'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the final netlist that the power runs read")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("tables", nargs="+", help="RUN/power/instances.tsv of sign-off runs, with RUN/report.json")
    options = parser.parse_args()

    try:
        cells = read_cells(options.liberty)
        netlist = Netlist(options.netlist, cells)
        netlist.resolve()
        network, unloaded, reached, off_path, other_pins = clock_network(netlist, cells)
    except InputError as error:
        print(f"power_groups FAIL {error}")
        return 1
    problems = []
    cases = []
    for path in options.tables:
        report = os.path.normpath(os.path.join(path, os.pardir, os.pardir, "report.json"))
        label, figures = read_report(report, problems)
        rows = read_power(path, netlist, problems)
        cases.append((label or path, figures, rows))
    if problems:
        for problem in problems:
            print(f"power_groups FAIL {problem}")
        print(f"power_groups FAIL {counted(len(problems), 'problem')} in {counted(len(options.tables), 'power table')}")
        return 1

    # the clock network and what it reaches
    muxes = sorted(name for name in network if "mux" in netlist.cell[name])
    gates = [name for name in network if cells[netlist.cell[name]][0] == "gate"]
    buffers = len(network) - len(muxes) - len(gates)
    all_pins = clock_pins(netlist, cells)
    register_pins = {pin for pin in all_pins if cells[netlist.cell[pin[0]]][0] == "register"}
    macro_pins = all_pins - register_pins
    print(f"power_groups: clock network from {' and '.join(CLOCK_PORTS)}: {counted(buffers, 'buffer or inverter', 'buffers or inverters')}, "
          f"{counted(len(gates), 'clock gate')}, {counted(len(muxes), 'multiplexer')} ({', '.join(muxes)}) "
          f"and {counted(len(unloaded), 'unloaded cell')}" + (f" ({', '.join(sorted(unloaded))})" if unloaded else ""))
    print(f"power_groups: it reaches {len(register_pins & reached)} of {len(register_pins)} register and "
          f"{len(macro_pins & reached)} of {len(macro_pins)} macro clock pins; {counted(off_path, 'cell')} and "
          f"{counted(other_pins, 'data or enable pin')} on clock nets lead to no clock pin")

    # power by group
    def group(name):
        kind = cells[netlist.cell[name]][0]
        if name in network or name in unloaded:
            return GROUPS[0]
        return GROUPS[3] if kind == "macro" else GROUPS[1] if kind == "register" else GROUPS[2]

    groups = {name: group(name) for name in netlist.cell}
    tables = []
    for _, _, rows in cases:
        sums = {key: [0.0] * 4 for key in GROUPS}
        for name, values in rows.items():
            for index, value in enumerate(values):
                sums[groups[name]][index] += value
        tables.append(sums)
    totals = [[sum(sums[key][index] for key in GROUPS) for index in range(4)] for sums in tables]
    width = 22
    print()
    print(f"{'mW':<{width}}" + "".join(f"{label:>30}" for label, _, _ in cases))
    for key in GROUPS:
        print(f"{key:<{width}}" + "".join(f"{sums[key][3]:>20.3f} {100 * sums[key][3] / total[3]:>7.1f} %"
                                          for sums, total in zip(tables, totals)))
    for index, key, digits in ((2, "leakage, all groups", 4), (0, "internal", 3), (1, "switching", 3), (3, "total", 3)):
        print(f"{key:<{width}}" + "".join(f"{total[index]:>20.{digits}f}" + " " * 10 for total in totals).rstrip())
    print()

    # the sum of the instances against the report of each run
    failed = False
    for (label, figures, rows), total in zip(cases, totals):
        ok = all(abs(total[index] - figures[key]) <= TOLERANCE_MW for index, key in enumerate(FIGURES))
        failed |= not ok
        print(f"power_groups {'ok  ' if ok else 'FAIL'} {label}: {len(rows)} instances sum to {total[3]:.4f} mW, "
              f"its report.json has {figures['power']:.4f} mW (internal {figures['internal_power']:.3f}, "
              f"switching {figures['switching_power']:.3f}, leakage {figures['leakage_power']:.4f})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
