#!/usr/bin/env python3
"""Reads a STIL file back and checks its procedures, timing and every pattern against the pattern file."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pattern_bench import SHIFT_PERIOD_NS, PatternError, PatternFile  # noqa: E402

TOKEN = re.compile(r"\{\*.*?\*\}|//[^\n]*|\"[^\"]*\"|'[^']*'|[{};=:]|[^\s{};=:\"']+", re.S)
# vectors of each procedure in the test protocol, and of the start
VECTORS = {"chain": 0, "capture": 1, "reset": 1, "transition": 4}
SETUP_VECTORS = 2


class StilError(Exception):
    pass


class Statement:
    def __init__(self, label, head, body):
        self.label = label
        self.head = head
        self.body = body

    def name(self, position=1):
        return self.head[position].strip('"') if len(self.head) > position else None


def parse(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("//")]
    position = 0

    def block():
        nonlocal position
        statements, head, label = [], [], None
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "}":
                if head:
                    raise StilError(f"statement not ended before '}}': {' '.join(head)[:60]}")
                return statements
            if token == ":" and len(head) == 1 and head[0].startswith('"'):
                label, head = head[0].strip('"'), []
            elif token == ";":
                statements.append(Statement(label, head, None))
                head, label = [], None
            elif token == "{":
                statements.append(Statement(label, head, block()))
                head, label = [], None
            elif token.startswith("{*"):
                statements.append(Statement(label, head + [token], None))
                head, label = [], None
            else:
                head.append(token)
        if head:
            raise StilError(f"the file ends inside a statement: {' '.join(head)[:60]}")
        return statements

    top = block()
    if position != len(tokens):
        raise StilError(f"a '}}' closes no block, token {position}")
    return top


def nanoseconds(text):
    match = re.fullmatch(r"'(\d+(?:\.\d+)?)ns'", text)
    if not match:
        raise StilError(f"time {text} not read")
    return float(match.group(1))


def assignments(statement):
    """Signal or group to value of a V, C or Call body."""
    values = {}
    for entry in statement.body or []:
        if len(entry.head) != 3 or entry.head[1] != "=":
            raise StilError(f"assignment not read: {' '.join(entry.head)[:60]}")
        values[entry.head[0].strip('"')] = entry.head[2]
    return values


class Stil:
    def __init__(self, path):
        with open(path) as stream:
            top = parse(stream.read())
        if not top or top[0].head != ["STIL", "1.0"]:
            raise StilError("the first statement is not 'STIL 1.0'")
        sections = {}
        for statement in top[1:]:
            sections.setdefault(statement.head[0], []).append(statement)
        for name in ("Signals", "SignalGroups", "Timing", "ScanStructures", "Procedures", "Pattern"):
            if len(sections.get(name, [])) != 1:
                raise StilError(f"{len(sections.get(name, []))} {name} blocks, not one")

        self.signals = {}
        for entry in sections["Signals"][0].body:
            if len(entry.head) != 2 or entry.head[1] not in ("In", "Out"):
                raise StilError(f"signal not read: {' '.join(entry.head)[:60]}")
            self.signals[entry.head[0].strip('"')] = (entry.head[1], [item.head[0] for item in entry.body or []])
        self.groups = {}
        for entry in sections["SignalGroups"][0].body:
            if len(entry.head) != 3 or entry.head[1] != "=":
                raise StilError(f"signal group not read: {' '.join(entry.head)[:60]}")
            members = [name.strip().strip('"') for name in entry.head[2].strip("'").split("+")]
            unknown = [name for name in members if name not in self.signals]
            if unknown:
                raise StilError(f"group {entry.head[0]} names {unknown[0]}, which is no signal")
            self.groups[entry.head[0].strip('"')] = members

        self.tables = {}
        for table in sections["Timing"][0].body:
            if table.head[0] != "WaveformTable" or table.body is None:
                raise StilError(f"timing entry not read: {' '.join(table.head)[:60]}")
            period, waveforms = None, {}
            for entry in table.body:
                if entry.head[0] == "Period" and len(entry.head) == 2:
                    period = nanoseconds(entry.head[1])
                elif entry.head == ["Waveforms"]:
                    for signal in entry.body:
                        for shape in signal.body:
                            events = [(nanoseconds(item.head[0]), item.head[1].split("/")) for item in shape.body]
                            for index, character in enumerate(shape.head[0]):
                                waveforms[(signal.head[0].strip('"'), character)] = \
                                    [(time, kinds[index] if len(kinds) > 1 else kinds[0]) for time, kinds in events]
            if period is None:
                raise StilError(f"table {table.name()} has no period")
            self.tables[table.name()] = (period, waveforms)

        self.chains = []
        for chain in sections["ScanStructures"][0].body:
            fields = {entry.head[0]: entry.head[1:] for entry in chain.body}
            self.chains.append((int(fields["ScanLength"][0]), fields["ScanIn"][0].strip('"'),
                                fields["ScanOut"][0].strip('"')))
        self.procedures = {entry.name(0): entry.body for entry in sections["Procedures"][0].body}
        self.pattern = sections["Pattern"][0].body

    def members(self, name):
        return self.groups.get(name, [name])

    def waveform(self, table, signal, character):
        for name in [signal] + [group for group, members in self.groups.items() if signal in members]:
            if (name, character) in self.tables[table][1]:
                return self.tables[table][1][(name, character)]
        raise StilError(f"table {table} has no waveform {character} for {signal}")

    def rise(self, table, character):
        return next((time for time, event in self.waveform(table, "clk", character) if event == "U"), None)


def vectors(stil, body, table):
    """The vectors of a procedure as (table, assignments, repeated), with W statements applied."""
    result = []
    for statement in body:
        key = statement.head[0]
        if key == "W":
            table = statement.name()
            if table not in stil.tables:
                raise StilError(f"no waveform table {table}")
        elif key == "V":
            result.append((table, assignments(statement), False))
        elif key == "Shift":
            inner = vectors(stil, statement.body, table)
            if len(inner) != 1:
                raise StilError("a Shift block holds one vector here")
            result.append((inner[0][0], inner[0][1], True))
        elif key != "Ann":
            raise StilError(f"procedure statement {key} not read")
    return result


def check_procedures(stil, patterns, problems):
    """The protocol's procedures. Returns the shift table and, with transition patterns, the edges'
    distance and the dead time before and after them."""
    scan_in = [name for _, name, _ in patterns.chains]
    scan_out = [name for _, _, name in patterns.chains]
    load = vectors(stil, stil.procedures.get("load_unload", []), None)
    if len(load) != 1 or not load[0][2]:
        raise StilError("load_unload is not one shifted vector")
    shift_table, values, _ = load[0]
    if stil.tables[shift_table][0] != SHIFT_PERIOD_NS:
        problems.append(f"the shift period is {stil.tables[shift_table][0]:g} ns, the pattern file's {SHIFT_PERIOD_NS} ns")
    if values.get("scan_en") != "1" or values.get("clk") != "P" or \
            any(values.get(name) != "#" for name in scan_in + scan_out) or set(values.get("_po", "")) != {"X"}:
        problems.append("load_unload does not shift every chain with scan_en high, clk pulsed and the outputs masked")

    for kind, name in (("capture", "capture"), ("reset", "reset")):
        if kind not in patterns.kinds:
            continue
        procedure = vectors(stil, stil.procedures.get(name, []), None)
        expected_clock = "P" if kind == "capture" else "0"
        if len(procedure) != 1 or procedure[0][1].get("scan_en") != "0" or procedure[0][1].get("clk") != expected_clock:
            problems.append(f"{name} is not one vector with scan_en low and clk {expected_clock}")

    if "transition" not in patterns.kinds:
        return shift_table, None
    procedure = vectors(stil, stil.procedures.get("launch_capture", []), None)
    if not procedure:
        raise StilError("no launch_capture procedure for the transition patterns")
    held = [name for name in procedure[0][1] if set(stil.members(name)) & set(patterns.inputs)] + \
        [name for _, values, _ in procedure[1:] for name in values if set(stil.members(name)) & set(patterns.inputs)]
    if held:
        problems.append(f"launch_capture drives {held[0]}, which the tester holds from the last shift edge")
    time, edges, scan_en = 0.0, [], [(0.0, procedure[0][1].get("scan_en"))]
    for table, values, _ in procedure:
        if values.get("clk") == "P":
            edges.append(time + stil.rise(table, "P"))
        if "scan_en" in values and time > 0:
            scan_en.append((time, values["scan_en"]))
        for group in ("_po", "_so"):
            if group in values and set(values[group]) != {"X"}:
                problems.append(f"launch_capture strobes {group}")
        time += stil.tables[table][0]
    if scan_en[0][1] != "0" or any(value != "0" for _, value in scan_en[1:]):
        problems.append("scan_en is not low from the first vector of launch_capture to its end")
    if len(edges) != 2:
        raise StilError(f"launch_capture gives clk {len(edges)} pulses, not a launch and a capture")
    apart = edges[1] - edges[0]
    if abs(apart - float(patterns.capture_period)) > 0.0005:
        problems.append(f"the launch and capture edges are {apart:.3f} ns apart, the pattern file's capture period "
                        f"is {patterns.capture_period} ns")
    before = edges[0] - 0.0
    after = time - edges[1]
    if before < SHIFT_PERIOD_NS or after < SHIFT_PERIOD_NS:
        problems.append(f"scan_en is low {before:g} ns before the launch edge and {after:.3f} ns after the capture edge, "
                        f"less than one shift period")
    return shift_table, (apart, before, after)


def check(stil, patterns):
    problems = []
    if stil.groups.get("_pi") != patterns.inputs or stil.groups.get("_po") != patterns.outputs:
        problems.append("the _pi or _po group differs from the pattern file's inputs or outputs")
    if stil.chains != patterns.chains:
        problems.append("the scan chains differ from the pattern file's")
    shift_table, timing = check_procedures(stil, patterns, problems)
    longest = patterns.longest()
    scan_in = [name for _, name, _ in patterns.chains]
    scan_out = [name for _, _, name in patterns.chains]
    translate = str.maketrans("LHX", "01X")

    # the pattern body, one load_unload a pattern and a last unload
    table, inputs, count, time = None, None, 0, 0.0
    loads, calls = [], []
    for statement in stil.pattern:
        key = statement.head[0]
        if key == "W":
            table = statement.name()
        elif key == "C":
            inputs = assignments(statement).get("_pi", inputs)
        elif key == "V":
            count += 1
            time += stil.tables[table][0]
        elif key == "Call":
            name = statement.name()
            values = assignments(statement)
            if name == "load_unload":
                lengths = {len(values.get(signal, "")) for signal in scan_in + scan_out}
                if lengths != {longest}:
                    raise StilError(f"load_unload {len(loads)} does not shift {longest} bits on every chain")
                loads.append(([values[signal] for signal in scan_in],
                              [values[signal].translate(translate) for signal in scan_out], inputs))
                calls.append(None)
                count += longest
                time += longest * stil.tables[shift_table][0]
            elif name in ("capture", "reset", "launch_capture") and calls and calls[-1] is None:
                calls[-1] = (name, values, inputs)
                for procedure_table, _, _ in vectors(stil, stil.procedures[name], None):
                    count += 1
                    time += stil.tables[procedure_table][0]
            else:
                raise StilError(f"call of {name} {'without a load ahead' if name in stil.procedures else 'not known'}")
        elif key != "Ann":
            raise StilError(f"pattern statement {key} not read")

    kind_of = {None: "chain", "capture": "capture", "reset": "reset", "launch_capture": "transition"}
    kinds = [kind_of[call[0] if call else None] for call in calls[:-1]]
    if len(loads) != patterns.count + 1 or calls[-1] is not None:
        problems.append(f"{len(loads)} loads where {patterns.count} patterns need {patterns.count + 1}, the last "
                        "without a capture")
    elif kinds != patterns.kinds:
        first = next(index for index, (seen, wanted) in enumerate(zip(kinds, patterns.kinds)) if seen != wanted)
        problems.append(f"pattern {first} is applied as {kinds[first]}, the pattern file has {patterns.kinds[first]}")
    else:
        for index in range(patterns.count):
            pattern = patterns.patterns[index]
            shifted, _, held = loads[index]
            unloaded = loads[index + 1][1]
            name, values, later = calls[index] or (None, {}, held)
            for chain, (length, _, _) in enumerate(patterns.chains):
                if shifted[chain] != "0" * (longest - length) + pattern.loads[chain]:
                    problems.append(f"pattern {index} loads other bits on chain {chain}")
                if unloaded[chain] != pattern.unloads[chain] + "X" * (longest - length):
                    problems.append(f"pattern {index} expects other bits out of chain {chain}")
            if name in ("capture", "reset") and values.get("_pi") != pattern.inputs:
                problems.append(f"pattern {index} applies other inputs in its {name} cycle")
            if name == "capture" and values.get("_po", "").translate(translate) != pattern.outputs:
                problems.append(f"pattern {index} expects other outputs")
            if name == "launch_capture" and (held != pattern.inputs or later != pattern.inputs):
                problems.append(f"pattern {index} does not hold its inputs from its load through launch and capture")
            if len(problems) > 10:
                break

    expected = SETUP_VECTORS + (patterns.count + 1) * longest + sum(VECTORS[kind] for kind in patterns.kinds)
    if count != expected:
        problems.append(f"{count} vectors where the pattern file needs {expected}")
    return problems, count, time, timing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stil")
    parser.add_argument("patterns")
    options = parser.parse_args()
    try:
        patterns = PatternFile(options.patterns)
    except (PatternError, OSError) as error:
        sys.exit(f"STIL FAIL {options.patterns}: {error}")
    if patterns.unread:
        sys.exit(f"STIL FAIL {options.patterns}: {len(patterns.unread)} lines not read, first: {patterns.unread[0]}")
    try:
        stil = Stil(options.stil)
        problems, count, time, timing = check(stil, patterns)
    except (StilError, OSError, KeyError, IndexError, ValueError) as error:
        sys.exit(f"STIL FAIL {options.stil}: {error!r}" if isinstance(error, (KeyError, IndexError, ValueError))
                 else f"STIL FAIL {options.stil}: {error}")
    if problems:
        for problem in problems[:5]:
            print(f"STIL FAIL {options.stil}: {problem}")
        sys.exit(1)
    kinds = {kind: patterns.kinds.count(kind) for kind in dict.fromkeys(patterns.kinds)}
    edges = ""
    if timing:
        apart, before, after = timing
        edges = (f", launch to capture {apart:.3f} ns, scan_en low {before:g} ns before the launch edge and "
                 f"{after:.3f} ns after the capture edge")
    print(f"STIL PASS {patterns.count} patterns ({', '.join(f'{number} {kind}' for kind, number in kinds.items())}) "
          f"in the pattern file's order with every bit, {count} vectors, {time / 1e6:.2f} ms{edges}")


if __name__ == "__main__":
    main()
