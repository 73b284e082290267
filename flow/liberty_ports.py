"""Worst port timing of the block's Liberty models, as reStructuredText tables for the integration notes."""
import argparse
import bisect
import os
import re
import sys

MODES = ("func", "bist", "shift", "capture")
CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk", "hclk")

# port groups as the port budgets order them, each with its header lines and a match on the bus or pin name
INPUT_GROUPS = (
    (("``s0_*``,", "``s1_*``"), lambda name: name.startswith(("s0_", "s1_"))),
    (("``rec_ready``,", "``bist_start``"), lambda name: name in ("rec_ready", "bist_start")),
    (("AHB-Lite", "(``h*``)"), lambda name: name.startswith("h")),
    (("``scan_in``",), lambda name: name == "scan_in"),
    (("``rst_n``",), lambda name: name == "rst_n"),
    (("``scan_en``,", "``test_mode``"), lambda name: name in ("scan_en", "test_mode")),
)
OUTPUT_GROUPS = (
    (("``s0_ready``,", "``s1_ready``"), lambda name: name in ("s0_ready", "s1_ready")),
    (("``rec_data``,", "``rec_valid``"), lambda name: name in ("rec_data", "rec_valid")),
    (("``bist_done``,", "``bist_fail``"), lambda name: name in ("bist_done", "bist_fail")),
    (("``hrdata``,", "``hreadyout``,", "``hresp``"), lambda name: name in ("hrdata", "hreadyout", "hresp")),
    (("``scan_out``",), lambda name: name == "scan_out"),
)

SETUP_TYPES = {"setup_rising": "", "setup_falling": " fall", "recovery_rising": "", "recovery_falling": " fall"}
HOLD_TYPES = {"hold_rising": "", "hold_falling": " fall", "removal_rising": "", "removal_falling": " fall"}
EDGE_TYPES = {"rising_edge": "", "falling_edge": " fall"}
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f\n]+|\\[ \t]*\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\\n]|\\.|\\\r?\n)*")
  | (?P<open_comment>/\*)
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<open_string>")
  | (?P<stray>\\)
""", re.S | re.X)
UNIT = re.compile(r"^\s*([0-9.]+)\s*([a-zA-Z]+)\s*$")
TIME_UNITS = {"ns": 1.0, "ps": 1e-3, "us": 1e3}
CAPACITANCE_UNITS = {"pf": 1e3, "ff": 1.0}


class LibertyError(Exception):
    def __init__(self, line, message):
        super().__init__(message)
        self.line = line


class Group:
    def __init__(self, kind, names, line):
        self.kind, self.names, self.line = kind, names, line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def value(self, name, default=None):
        return self.simple[name][0] if name in self.simple else default

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def unquote(text):
    if text.startswith('"'):
        return re.sub(r"\\\r?\n", "", text[1:-1])
    return text


def tokenize(text):
    newlines = [index for index, char in enumerate(text) if char == "\n"]
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        line = bisect.bisect_right(newlines, position - 1) + 1
        kind = match.lastgroup
        if kind == "open_comment":
            raise LibertyError(line, "comment is not closed")
        if kind == "open_string":
            raise LibertyError(line, "quoted string is not closed")
        if kind == "stray":
            raise LibertyError(line, "backslash is not at the end of a line")
        if kind in ("word", "string", "punct"):
            tokens.append((kind, match.group(), line))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0
        self.open_groups = []
        self.statement_name = ""

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None, None)

    def take(self):
        token = self.peek()
        if token[0] is None:
            last = self.tokens[-1][2] if self.tokens else 1
            where = ""
            if self.open_groups:
                where = f", in the {self.open_groups[-1].kind} group of line {self.open_groups[-1].line}"
            raise LibertyError(last, f"file ends inside {self.statement_name}{where}")
        self.position += 1
        return token

    def statements(self, group, closing):
        while True:
            kind, text, line = self.peek()
            if kind is None:
                if closing:
                    raise LibertyError(group.line, f"{group.kind} group is not closed before the end of the file")
                return
            if text == "}":
                if not closing:
                    raise LibertyError(line, "unmatched }")
                self.take()
                return
            if text == ";":
                self.take()
                continue
            if kind != "word":
                raise LibertyError(line, f"expected a name, found {text[:20]}")
            self.statement(group)

    def statement(self, group):
        _, name, line = self.take()
        self.statement_name = name
        kind, text, _ = self.take()
        if text == ":":
            # a simple attribute ends at its semicolon or, where that is missing, at the end of its line
            parts = []
            while True:
                next_kind, next_text, next_line = self.peek()
                if next_kind is None or next_line != line or next_text in (";", "}"):
                    break
                self.take()
                parts.append(unquote(next_text))
            if not parts and self.peek()[0] in ("word", "string"):
                parts.append(unquote(self.take()[1]))
            if not parts:
                raise LibertyError(line, f"attribute {name} has no value")
            if self.peek()[1] == ";":
                self.take()
            group.simple[name] = (" ".join(parts), line)
            return
        if text != "(":
            raise LibertyError(line, f"expected : or ( after {name}, found {text[:20]}")
        arguments = []
        while True:
            kind, text, argument_line = self.take()
            if text == ")":
                break
            if text == ",":
                continue
            if kind not in ("word", "string"):
                raise LibertyError(argument_line, f"unexpected {text} in the arguments of {name}")
            arguments.append((unquote(text), argument_line))
        if self.peek()[1] == "{":
            self.take()
            child = Group(name, [argument for argument, _ in arguments], line)
            self.open_groups.append(child)
            self.statements(child, closing=True)
            self.open_groups.pop()
            group.groups.append(child)
            return
        group.complex.setdefault(name, []).append((arguments, line))


def parse(path):
    with open(path, errors="replace") as stream:
        text = stream.read()
    top = Group("file", [], 1)
    Parser(tokenize(text)).statements(top, closing=False)
    return top


def numbers(text, line, what):
    fields = [field.strip() for field in text.split(",")]
    try:
        return [float(field) for field in fields]
    except ValueError:
        raise LibertyError(line, f"{what} holds a value that is not a number: {text[:40]}") from None


def index_sizes(group, line, what):
    sizes = []
    for axis in (1, 2, 3):
        entries = group.complex.get(f"index_{axis}")
        if not entries:
            break
        arguments, index_line = entries[-1]
        sizes.append(len(numbers(",".join(argument for argument, _ in arguments), index_line, f"index_{axis} of {what}")))
    return sizes


class Library:
    def __init__(self, top):
        self.problems = []
        libraries = top.children("library")
        if len(libraries) != 1 or len(top.groups) != 1:
            raise LibertyError(1, f"expected one library group, found {len(top.groups)} groups")
        self.group = libraries[0]
        self.name = self.group.names[0] if self.group.names else ""
        self.time_scale = self.unit_scale(self.group.value("time_unit"), TIME_UNITS, "time_unit")
        self.capacitance_scale = self.capacitance_unit()
        self.templates = {}
        for template in self.group.groups:
            if template.kind.endswith("_template") and template.names:
                self.templates[template.names[0]] = index_sizes(template, template.line, f"template {template.names[0]}")

    def unit_scale(self, text, units, attribute):
        match = UNIT.match(text or "")
        if not match or match.group(2).lower() not in units:
            raise LibertyError(self.group.line, f"{attribute} {text} is not understood")
        return float(match.group(1)) * units[match.group(2).lower()]

    def capacitance_unit(self):
        entries = self.group.complex.get("capacitive_load_unit")
        if not entries or len(entries[-1][0]) != 2:
            raise LibertyError(self.group.line, "capacitive_load_unit is missing or not understood")
        (amount, _), (unit, _) = entries[-1][0]
        return self.unit_scale(amount + unit, CAPACITANCE_UNITS, "capacitive_load_unit")

    def problem(self, line, message):
        self.problems.append((line, message))

    def table(self, table, what):
        """Every entry of a values table, after checking its shape against its template."""
        entries = table.complex.get("values")
        if not entries:
            self.problem(table.line, f"{what} has no values")
            return None
        arguments, line = entries[-1]
        template = table.names[0] if table.names else ""
        try:
            sizes = index_sizes(table, table.line, what) or (
                [1] if template == "scalar" else self.templates.get(template))
            rows = [numbers(argument, argument_line, what) for argument, argument_line in arguments]
        except LibertyError as error:
            self.problem(error.line, str(error))
            return None
        if sizes is None:
            self.problem(table.line, f"{what} uses template {template}, which the library does not define")
            return None
        count = sum(len(row) for row in rows)
        needed = 1
        for size in sizes:
            needed *= size
        shape_ok = count == needed
        if shape_ok and len(sizes) == 2 and len(rows) > 1:
            shape_ok = len(rows) == sizes[0] and all(len(row) == sizes[1] for row in rows)
        if not shape_ok:
            if len(sizes) == 2:
                needs = f"{sizes[0]} rows of {sizes[1]}"
            else:
                needs = " by ".join(str(size) for size in sizes) + " values"
            lengths = sorted({len(row) for row in rows})
            if len(sizes) != 2:
                has = f"{count} values"
            elif len(lengths) == 1:
                has = f"{len(rows)} row{'s' if len(rows) != 1 else ''} of {lengths[0]}"
            else:
                has = f"{count} values in {len(rows)} rows"
            self.problem(line, f"{what} has {has}, template {template} needs {needs}")
            return None
        return [value * self.time_scale for row in rows for value in row]

    def ports(self, design):
        cells = self.group.children("cell")
        if len(cells) != 1:
            raise LibertyError(self.group.line, f"expected one cell, found {len(cells)}")
        cell = cells[0]
        if cell.names != [design]:
            self.problem(cell.line, f"cell is {' '.join(cell.names)}, not {design}")
        ports = []
        for group in cell.groups:
            if group.kind == "pin":
                ports.extend((name, name, group, []) for name in group.names)
            elif group.kind in ("bus", "bundle"):
                members = group.children("pin")
                if not members:
                    ports.extend((name, name, group, []) for name in group.names)
                for member in members:
                    ports.extend((group.names[0], name, member, [group]) for name in member.names)
        if not ports:
            self.problem(cell.line, "cell has no pins")
        return ports


def attribute(group, parents, name):
    """A pin attribute, taken from the pin first and then from its bus, as Liberty inherits it."""
    for source in [group] + parents:
        if name in source.simple:
            return source.value(name)
    return None


class Figure:
    """The worst value of one kind over a port group, and the clock that sets it."""

    def __init__(self, largest, digits=3):
        self.largest, self.digits = largest, digits
        self.value = None
        self.clock = ""

    def offer(self, values, clock=""):
        value = max(values) if self.largest else min(values)
        if self.value is None or (value > self.value if self.largest else value < self.value):
            self.value, self.clock = value, clock

    def cell(self):
        if self.value is None:
            return "none"
        text = f"{self.value:.{self.digits}f}"
        return f"{text} {self.clock}" if self.clock else text


def measure(library, design):
    figures = {
        "setup": [Figure(True) for _ in INPUT_GROUPS],
        "hold": [Figure(True) for _ in INPUT_GROUPS],
        "capacitance": [Figure(True, digits=2) for _ in INPUT_GROUPS],
        "late": [Figure(True) for _ in OUTPUT_GROUPS],
        "early": [Figure(False) for _ in OUTPUT_GROUPS],
    }
    seen_inputs = [0] * len(INPUT_GROUPS)
    seen_outputs = [0] * len(OUTPUT_GROUPS)

    for base, port, group, parents in library.ports(design):
        base = re.sub(r"\[[0-9:]+\]$", "", base)
        direction = attribute(group, parents, "direction")
        if direction not in ("input", "output"):
            stated = f"direction {direction}" if direction else "no direction"
            library.problem(group.line, f"port {port} has {stated}, which no group takes")
            continue

        # Clocks are left out of the groups by name, since in shift mode hclk is written without clock : true.
        # Their tables are still checked.
        if base in CLOCKS:
            for arc in [arc for source in parents + [group] for arc in source.children("timing")]:
                for table in arc.groups:
                    library.table(table, f"{table.kind} of the {arc.value('timing_type')} arc of {port}")
            continue
        if direction == "input":
            groups, seen = INPUT_GROUPS, seen_inputs
        else:
            groups, seen = OUTPUT_GROUPS, seen_outputs
        matches = [index for index, (_, match) in enumerate(groups) if match(base)]
        if len(matches) != 1:
            library.problem(group.line, f"{direction} {port} falls in {len(matches)} port groups, not exactly one")
            continue
        index = matches[0]
        seen[index] += 1

        if direction == "input":
            capacitances = [attribute(group, parents, name)
                            for name in ("capacitance", "rise_capacitance", "fall_capacitance")]
            try:
                capacitances = [float(value) * library.capacitance_scale for value in capacitances if value is not None]
            except ValueError:
                library.problem(group.line, f"input {port} has a capacitance that is not a number")
                capacitances = []
            if capacitances:
                figures["capacitance"][index].offer(capacitances)

        for arc in [arc for source in parents + [group] for arc in source.children("timing")]:
            timing_type = arc.value("timing_type", "combinational")
            clock = arc.value("related_pin")
            if not clock:
                library.problem(arc.line, f"{timing_type} arc of {port} has no related_pin")
                continue
            if direction == "input" and timing_type in SETUP_TYPES:
                kinds, tables, edge = ("setup",), CONSTRAINT_TABLES, SETUP_TYPES[timing_type]
            elif direction == "input" and timing_type in HOLD_TYPES:
                kinds, tables, edge = ("hold",), CONSTRAINT_TABLES, HOLD_TYPES[timing_type]
            elif direction == "output" and timing_type in EDGE_TYPES:
                kinds, tables, edge = ("late", "early"), DELAY_TABLES, EDGE_TYPES[timing_type]
            else:
                library.problem(arc.line, f"{timing_type} arc of {direction} {port} is not one this table reads")
                continue
            if not any(table.kind in tables for table in arc.groups):
                library.problem(arc.line, f"{timing_type} arc of {port} has none of {', '.join(tables)}")
                continue

            # Transition tables are checked as well, though no figure comes from them.
            # Early arcs carry an sdf_cond and late ones do not. Both feed both output figures, which bounds each side.
            for table in arc.groups:
                values = library.table(table, f"{table.kind} of the {timing_type} arc of {port}")
                if values is None or table.kind not in tables:
                    continue
                for kind in kinds:
                    figures[kind][index].offer(values, clock + edge)

    for (header, _), count in list(zip(INPUT_GROUPS, seen_inputs)) + list(zip(OUTPUT_GROUPS, seen_outputs)):
        if count == 0:
            library.problem(library.group.line, f"no port of group {' '.join(header)}")
    return figures


def simple_table(caption, headers, rows):
    """A simple table with multi-line headers, indented under a table directive."""
    depth = max(len(header) for header in headers)
    headers = [list(header) + [""] * (depth - len(header)) for header in headers]
    widths = [max([len(line) for line in header] + [len(row[column]) for row in rows])
              for column, header in enumerate(headers)]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    text = [f".. table:: {caption}", "", rule]
    text += [line([header[level] for header in headers]) for level in range(depth)]
    text.append(rule)
    text += [line(row) for row in rows]
    text.append(rule)
    return "\n".join(text)


def library_files(arguments, design):
    pattern = re.compile(rf"^{re.escape(design)}_({'|'.join(MODES)})_({'|'.join(CORNERS)})\.lib$")
    files, problems = [], []
    for argument in arguments:
        if os.path.isdir(argument):
            for mode in MODES:
                for corner in CORNERS:
                    path = os.path.join(argument, f"{design}_{mode}_{corner}.lib")
                    if os.path.isfile(path):
                        files.append((mode, corner, path))
                    else:
                        problems.append((path, 0, "Liberty file is missing"))
            continue
        match = pattern.match(os.path.basename(argument))
        if not os.path.isfile(argument):
            problems.append((argument, 0, "is neither a views directory nor a Liberty file"))
        elif not match:
            problems.append((argument, 0, f"name is not {design}_<mode>_<corner>.lib"))
        else:
            files.append((match.group(1), match.group(2), argument))

    files.sort(key=lambda entry: (MODES.index(entry[0]), CORNERS.index(entry[1])))
    for previous, entry in zip(files, files[1:]):
        if previous[:2] == entry[:2]:
            problems.append((entry[2], 0, f"{entry[0]} {entry[1]} is also given as {previous[2]}"))
    return files, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libraries", nargs="+",
                        help="views directory with all twelve models, or single <design>_<mode>_<corner>.lib files")
    parser.add_argument("--design", default="recon")
    options = parser.parse_args()

    files, problems = library_files(options.libraries, options.design)
    results = []
    for mode, corner, path in files:
        try:
            library = Library(parse(path))
            stem = os.path.splitext(os.path.basename(path))[0]
            if library.name != stem:
                library.problem(library.group.line, f"library is named {library.name}, not {stem}")
            figures = measure(library, options.design)
        except LibertyError as error:
            problems.append((path, error.line, str(error)))
            continue
        except OSError as error:
            problems.append((path, 0, error.strerror))
            continue
        problems.extend((path, line, message) for line, message in library.problems)
        results.append((mode, corner, os.path.basename(path), figures))

    # Nothing goes to stdout after any problem, so a partial table can't reach the notes.
    if problems or not results:
        for path, line, message in problems:
            place = f"{path}:{line}" if line else path
            print(f"liberty_ports FAIL {place}: {message}", file=sys.stderr)
        counted = f"{len(problems)} problem{'s' if len(problems) != 1 else ''}"
        print(f"liberty_ports FAIL {counted} in {len(files)} Liberty file{'s' if len(files) != 1 else ''}, no table written",
              file=sys.stderr)
        return 1

    tables = (
        ("Largest setup constraint of the inputs (ns) and its clock", INPUT_GROUPS, "setup"),
        ("Largest hold constraint of the inputs (ns) and its clock", INPUT_GROUPS, "hold"),
        ("Largest input capacitance (fF)", INPUT_GROUPS, "capacitance"),
        ("Largest clock-to-output delay (ns) and its clock", OUTPUT_GROUPS, "late"),
        ("Smallest clock-to-output delay (ns) and its clock", OUTPUT_GROUPS, "early"),
    )
    blocks = []
    for caption, groups, kind in tables:
        headers = [("Mode",), ("Corner",), ("File",)] + [header for header, _ in groups]
        rows = [[mode, corner, name] + [figure.cell() for figure in figures[kind]]
                for mode, corner, name, figures in results]
        blocks.append(simple_table(caption, headers, rows))
    print("\n\n".join(blocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
