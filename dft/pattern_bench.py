#!/usr/bin/env python3
"""Stimulus for tests/pattern_tb.sv from a pattern file, the runs of every pattern in ranges and the fault
sample runs."""
import argparse
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HEADER = "recon-stuck-at-patterns"
# pattern kinds of each version of the pattern file
KINDS = {1: ("capture", "reset"), 2: ("chain", "reset", "capture"), 3: ("chain", "reset", "capture", "transition")}
SHIFT_PERIOD_NS = 50
CAPTURE_PERIOD_NS = "7.299"
HELD_INPUTS = {"clk", "hclk", "test_mode", "scan_en", "rst_n", "hresetn", "scan_in"}
UNOBSERVED_OUTPUTS = {"scan_out"}
SAMPLE_FIRST = 5
SAMPLE_LAST = 5
SAMPLE_RANDOM = 20
SAMPLE_SEED = 14
PORT = re.compile(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")


class PatternError(Exception):
    pass


class Pattern:
    def __init__(self, index, kind):
        self.index = index
        self.kind = kind
        self.inputs = None
        self.outputs = None
        self.capture_inputs = None
        self.loads = {}
        self.unloads = {}

    def bits(self):
        """Expected bits that the bench compares for this pattern."""
        count = sum(text.count("0") + text.count("1") for text in self.unloads.values())
        if self.kind == "capture":
            count += self.outputs.count("0") + self.outputs.count("1")
        return count


class PatternFile:
    """A pattern file read in full. Only the patterns that keep() accepts are stored, but every
    line is checked and a line that can't be read is counted in unread."""

    def __init__(self, path, keep=None):
        self.path = path
        self.version = None
        self.capture_period = None
        self.chains = []
        self.inputs = []
        self.outputs = []
        self.count = None
        self.patterns = {}
        self.kinds = []
        self.bits = []
        self.unread = []
        with open(path) as stream:
            self._read(stream, keep)

    def _refuse(self, number, line, reason):
        self.unread.append(f"line {number}: {reason}: {line.strip()[:60]}")

    def _read(self, stream, keep):
        lines = enumerate(stream, 1)

        def record(key, count=None):
            number, line = next(lines, (0, ""))
            fields = line.split()
            if not fields or fields[0] != key or (count is not None and len(fields) != count):
                raise PatternError(f"line {number} is not '{key}': {line.strip()[:60]}")
            return number, fields

        def number_of(key):
            number, fields = record(key, 2)
            if not fields[1].isdigit():
                raise PatternError(f"line {number}: {key} not read")
            return int(fields[1])

        _, fields = record(HEADER, 2)
        if not fields[1].isdigit() or int(fields[1]) not in KINDS:
            raise PatternError(f"pattern file version {fields[1]} not known (known: {', '.join(map(str, KINDS))})")
        self.version = int(fields[1])
        kinds = KINDS[self.version]
        if number_of("shift_period_ns") != SHIFT_PERIOD_NS:
            raise PatternError(f"the shift period is not the bench's {SHIFT_PERIOD_NS} ns")
        if "transition" in kinds:
            number, fields = record("capture_period_ns", 2)
            if fields[1] != CAPTURE_PERIOD_NS:
                raise PatternError(f"line {number}: the capture period is {fields[1]} ns, not clk's {CAPTURE_PERIOD_NS} ns")
            self.capture_period = fields[1]
        for chain in range(number_of("chains")):
            number, fields = record("chain", 5)
            if fields[1] != str(chain) or not fields[2].isdigit():
                raise PatternError(f"line {number} is not chain {chain}")
            self.chains.append((int(fields[2]), fields[3], fields[4]))
        self.inputs = record("inputs")[1][1:]
        self.outputs = record("outputs")[1][1:]
        record("held")
        self.count = number_of("patterns")
        self.selected = sorted(range(self.count) if keep is None else keep(self.count))
        self.selected_set = set(self.selected)

        current = None
        ended = False
        for number, line in lines:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if ended:
                self._refuse(number, line, "after end")
            elif key == "pattern":
                self._finish(current)
                if len(fields) != 3 or fields[1] != str(len(self.bits)) or fields[2] not in kinds:
                    if len(fields) == 3 and fields[1] == str(len(self.bits)):
                        self._refuse(number, line, f"pattern kind {fields[2]} not known in version {self.version}")
                    else:
                        self._refuse(number, line, f"not pattern {len(self.bits)}")
                    current = None
                    self.bits.append(0)
                    self.kinds.append(None)
                    continue
                # Version 2 puts the chain test first and nowhere else, and version 3 the transition
                # patterns right after it.
                if self.version >= 2 and (fields[2] == "chain") != (fields[1] == "0"):
                    self._refuse(number, line, "the chain test is pattern 0 and pattern 0 alone")
                elif fields[2] == "transition" and any(kind in ("reset", "capture") for kind in self.kinds):
                    self._refuse(number, line, "the transition patterns come ahead of the stuck-at patterns")
                current = Pattern(int(fields[1]), fields[2])
                self.bits.append(0)
                self.kinds.append(fields[2])
            elif key == "end" and len(fields) == 1:
                self._finish(current)
                current = None
                ended = True
            elif current is None:
                self._refuse(number, line, "outside a pattern")
            elif key == "in" and len(fields) == 2 and current.inputs is None:
                if len(fields[1]) != len(self.inputs) or fields[1].strip("01"):
                    self._refuse(number, line, f"not {len(self.inputs)} input bits")
                current.inputs = fields[1]
            elif key == "out" and len(fields) == 2 and current.outputs is None:
                if len(fields[1]) != len(self.outputs) or fields[1].strip("01X"):
                    self._refuse(number, line, f"not {len(self.outputs)} output bits")
                elif current.kind == "transition" and fields[1].strip("X"):
                    self._refuse(number, line, f"pattern {current.index} strobes an output, which no transition "
                                 "pattern may do between its launch and capture edges")
                elif current.kind != "capture" and fields[1].strip("X"):
                    self._refuse(number, line, f"not {len(self.outputs)} output bits")
                current.outputs = fields[1]
            # An input that changes for the capture edge is written as a second line of inputs. The
            # tester holds every input through both pulses, so a transition pattern may not change one.
            elif key == "capture_in" and len(fields) == 2 and current.capture_inputs is None:
                current.capture_inputs = fields[1]
                if len(fields[1]) != len(self.inputs) or fields[1].strip("01"):
                    self._refuse(number, line, f"not {len(self.inputs)} input bits")
                elif current.kind != "transition":
                    self._refuse(number, line, f"pattern {current.index} of kind {current.kind} has one capture edge")
                elif current.inputs is None:
                    self._refuse(number, line, f"pattern {current.index} gives its capture inputs ahead of 'in'")
                elif fields[1] != current.inputs:
                    changed = [name for name, held, captured in zip(self.inputs, current.inputs, fields[1])
                               if held != captured]
                    shown = ", ".join(changed[:3]) + (f" and {len(changed) - 3} more" if len(changed) > 3 else "")
                    self._refuse(number, line, f"pattern {current.index} changes {shown} between the launch and "
                                 "capture edges, but the tester holds every input through both pulses")
            elif key in ("load", "unload") and len(fields) == 3 and fields[1].isdigit() and \
                    int(fields[1]) < len(self.chains):
                chain = int(fields[1])
                table = current.loads if key == "load" else current.unloads
                allowed = "01" if key == "load" else "01X"
                if chain in table or len(fields[2]) != self.chains[chain][0] or fields[2].strip(allowed):
                    self._refuse(number, line, f"{key} of chain {chain} repeated or not {self.chains[chain][0]} bits")
                table[chain] = fields[2]
            else:
                self._refuse(number, line, "not a pattern record")
        if not ended:
            self.unread.append("no 'end' line")
        if len(self.bits) != self.count:
            self.unread.append(f"{len(self.bits)} patterns where the header has {self.count}")

    def _finish(self, pattern):
        if pattern is None:
            return
        missing = [name for name, value in (("in", pattern.inputs), ("out", pattern.outputs)) if value is None]
        missing += [f"{key} {chain}" for key, table in (("load", pattern.loads), ("unload", pattern.unloads))
                    for chain in range(len(self.chains)) if chain not in table]
        if missing:
            self.unread.append(f"pattern {pattern.index} lacks {', '.join(missing[:4])}")
            return
        self.bits[pattern.index] = pattern.bits()
        if pattern.index in self.selected_set:
            self.patterns[pattern.index] = pattern

    def longest(self):
        return max(length for length, _, _ in self.chains)


def netlist_ports(path):
    """Input and output port bits of the top module, from the declarations ahead of the first wire."""
    inputs, outputs = [], []
    with open(path) as stream:
        for line in stream:
            if line.lstrip().startswith("wire"):
                break
            match = PORT.match(line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            names = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (inputs if direction == "input" else outputs).extend(names)
    return inputs, outputs


def check_ports(patterns, netlist):
    """Differences between the pattern file's ports and the netlist's."""
    inputs, outputs = netlist_ports(netlist)
    if not inputs:
        return [f"no ports read from {netlist}"]
    problems = []
    base = lambda name: name.split("[")[0]
    free = {name for name in inputs if base(name) not in HELD_INPUTS}
    observed = {name for name in outputs if base(name) not in UNOBSERVED_OUTPUTS}
    for label, listed, expected in (("inputs", patterns.inputs, free), ("outputs", patterns.outputs, observed)):
        if len(set(listed)) != len(listed):
            problems.append(f"{label} names a port twice")
        if set(listed) - expected:
            problems.append(f"{label} names {sorted(set(listed) - expected)[0]}, not a free port of the netlist")
        if expected - set(listed):
            problems.append(f"{label} lacks {sorted(expected - set(listed))[0]} of the netlist")
    for chain, (_, scan_in, scan_out) in enumerate(patterns.chains):
        if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
            problems.append(f"chain {chain} runs from {scan_in} to {scan_out}")
    return problems


def sample(count):
    """First and last patterns and a fixed random draw from the rest, in pattern order."""
    if count <= SAMPLE_FIRST + SAMPLE_LAST + SAMPLE_RANDOM:
        return set(range(count))
    middle = range(SAMPLE_FIRST, count - SAMPLE_LAST)
    chosen = set(range(SAMPLE_FIRST)) | set(range(count - SAMPLE_LAST, count))
    return chosen | set(random.Random(SAMPLE_SEED).sample(middle, SAMPLE_RANDOM))


def chain_tables(chains):
    tables = {}
    for chain in range(chains):
        bit = chr(1 << chain)
        tables[chain] = (str.maketrans({"0": "\0", "1": bit}),
                         str.maketrans({"0": "\0", "1": bit, "X": "\0"}),
                         str.maketrans({"0": bit, "1": bit, "X": "\0"}))
    return tables


def write_data(directory, patterns, indices):
    """Writes the bench's data for the patterns indices, applied in that order, and returns the
    number of bits the bench must compare."""
    os.makedirs(directory, exist_ok=True)
    longest = patterns.longest()
    tables = chain_tables(len(patterns.chains))
    with open(f"{directory}/inputs.txt", "w") as stream:
        stream.write("\n".join(patterns.inputs) + "\n")
    with open(f"{directory}/outputs.txt", "w") as stream:
        stream.write("\n".join(patterns.outputs) + "\n")

    with open(f"{directory}/captures.txt", "w") as stream:
        for index in indices:
            pattern = patterns.patterns[index]
            stream.write(f"{index} {pattern.kind} {pattern.inputs} {pattern.outputs}\n")

    # One line a shift cycle: scan_in byte, expected scan_out byte, compare mask byte.
    def column(strings, table_index):
        word = 0
        for chain, text in strings.items():
            word |= int.from_bytes(text.translate(tables[chain][table_index]).encode("latin-1"), "big")
        return word.to_bytes(longest, "big")

    zero = bytes(longest)
    with open(f"{directory}/shifts.hex", "w") as stream:
        previous = None
        for block in range(len(indices) + 1):
            load = zero
            if block < len(indices):
                pattern = patterns.patterns[indices[block]]
                load = column({chain: "0" * (longest - len(text)) + text for chain, text in pattern.loads.items()}, 0)
            value = care = zero
            if previous is not None:
                unloads = {chain: text + "X" * (longest - len(text)) for chain, text in previous.unloads.items()}
                value, care = column(unloads, 1), column(unloads, 2)
            words = bytearray(3 * longest)
            words[0::3], words[1::3], words[2::3] = load, value, care
            text = words.hex()
            stream.write("\n".join(text[start:start + 6] for start in range(0, len(text), 6)) + "\n")
            if block < len(indices):
                previous = patterns.patterns[indices[block]]

    bits = sum(patterns.bits[index] for index in indices)
    with open(f"{directory}/plusargs", "w") as stream:
        stream.write(" ".join(bench_arguments(directory, patterns, indices, bits)) + "\n")
    return bits


def bench_arguments(directory, patterns, indices, bits):
    arguments = [f"+data={directory}", f"+patterns={len(indices)}", f"+longest={patterns.longest()}", f"+bits={bits}"]
    if patterns.capture_period is not None:
        arguments.append(f"+capture_ps={round(float(patterns.capture_period) * 1000)}")
    return arguments


def load_patterns(path, netlist, keep):
    """The pattern file, or exits with a FAIL line naming what could not be read."""
    if not os.path.isfile(path):
        sys.exit(f"PATTERNS FAIL no pattern file {path}")
    try:
        patterns = PatternFile(path, keep)
    except PatternError as error:
        sys.exit(f"PATTERNS FAIL {path}: {error}")
    if patterns.unread:
        sys.exit(f"PATTERNS FAIL {path}: {len(patterns.unread)} lines or records not read, first: {patterns.unread[0]}")
    problems = check_ports(patterns, netlist)
    if problems:
        sys.exit(f"PATTERNS FAIL {path} does not fit {netlist}: {'; '.join(problems[:3])}")
    if patterns.count == 0:
        sys.exit(f"PATTERNS FAIL {path} has no patterns")
    return patterns


def write_command(options):
    if options.only is not None:
        keep = lambda count: {options.only} if options.only < count else set()
    elif options.all:
        keep = None
    else:
        keep = sample
    patterns = load_patterns(options.patterns, options.netlist, keep)
    if not patterns.selected:
        sys.exit(f"PATTERNS FAIL {options.patterns} has no pattern {options.only}")
    started = time.time()
    bits = write_data(options.directory, patterns, patterns.selected)
    shown = " ".join(str(index) for index in patterns.selected[:40])
    print(f"pattern_bench {patterns.count} patterns read, {len(patterns.selected)} applied "
          f"({shown}{' ...' if len(patterns.selected) > 40 else ''}), {bits} bits to compare, "
          f"data written in {time.time() - started:.1f} s")


# fault sample

# classes whose faults must leave every compared bit unchanged: undetectable in any mode, untestable
# under the test set-up, and not detected by the patterns (an aborted search counts as not detected)
NO_DIFFERENCE = ("unused", "tied", "blocked", "redundant", "untestable_held", "untestable_macro", "not_detected",
                 "aborted", "tied_or_held", "macro_blocked")


def read_sample(path):
    """Planted faults as (select, fault, class, pattern, shift, value, site)."""
    faults = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7 or not all(field.lstrip("-").isdigit() for field in fields[:2] + fields[3:6]):
                sys.exit(f"FAULT SAMPLE FAIL {path}:{number} not read: {line.strip()[:60]}")
            if fields[2] not in ("detected", "possibly_detected") + NO_DIFFERENCE:
                sys.exit(f"FAULT SAMPLE FAIL {path}:{number} class {fields[2]} not known")
            faults.append((int(fields[0]), int(fields[1]), fields[2], int(fields[3]), int(fields[4]),
                           int(fields[5]), fields[6]))
    if not faults:
        sys.exit(f"FAULT SAMPLE FAIL {path} lists no faults")
    return faults


def simulate(simulator, plusargs, log, timeout):
    """Runs the bench and returns its PATTERNS lines and the wall time."""
    started = time.time()
    command = [simulator] + plusargs
    with open(log, "w") as stream:
        try:
            subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, check=False)
        except subprocess.TimeoutExpired:
            stream.write(f"\nPATTERNS FAIL no end after {timeout} s\n")
    with open(log) as stream:
        lines = [line.strip() for line in stream if line.startswith("PATTERNS")]
    return lines, time.time() - started


def verdict(lines):
    """PASS, MISMATCH (a compared bit differs), UNKNOWN (no bit differs, some are x) or BROKEN, with
    the first mismatch or the reason."""
    last = next((line for line in reversed(lines) if line.startswith(("PATTERNS PASS", "PATTERNS FAIL"))), None)
    if last is None:
        return "BROKEN", "no verdict from the bench"
    if last.startswith("PATTERNS PASS"):
        return "PASS", last[len("PATTERNS PASS "):]
    first = next((line for line in lines if line.startswith("PATTERNS MISMATCH")), None)
    if first is not None and re.match(r"PATTERNS FAIL \d+ of \d+ compared bits differ", last):
        return "MISMATCH", first[len("PATTERNS MISMATCH "):]
    first = next((line for line in lines if line.startswith("PATTERNS UNKNOWN")), None)
    if first is not None and re.match(r"PATTERNS FAIL \d+ of \d+ compared bits unknown", last):
        return "UNKNOWN", first[len("PATTERNS UNKNOWN "):]
    return "BROKEN", last[len("PATTERNS FAIL "):]


def split(indices, jobs):
    """Contiguous ranges of nearly equal length, at most jobs of them."""
    count = min(jobs, len(indices))
    return [indices[len(indices) * part // count:len(indices) * (part + 1) // count] for part in range(count)]


def span(indices):
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"pattern {indices[0]}" if len(indices) == 1 else f"patterns {indices[0]} to {indices[-1]}"
    return "patterns " + " ".join(map(str, indices))


def run_command(options):
    """Every pattern, or those of --only, in ranges run side by side. Patterns are independent once
    loaded, so each range starts from the bench's reset and compares only the unloads after its own loads."""
    started = time.time()
    chosen = None
    if options.only:
        chosen = {int(index) for index in options.only.split(",") if index.isdigit()}
        if len(chosen) != len(options.only.split(",")):
            sys.exit(f"PATTERNS FAIL --only {options.only} is not a list of pattern numbers")
    patterns = load_patterns(options.patterns, options.netlist, None if chosen is None else lambda count: chosen)
    if chosen is not None and max(chosen) >= patterns.count:
        sys.exit(f"PATTERNS FAIL {options.patterns} has no pattern {max(chosen)}")
    parts = split(patterns.selected, options.jobs)
    os.makedirs(f"{options.directory}/logs", exist_ok=True)
    runs = []
    for part, indices in enumerate(parts):
        data = f"{options.directory}/range_{part}"
        bits = write_data(data, patterns, indices)
        runs.append((indices, bits, bench_arguments(data, patterns, indices, bits) + options.plusarg))
    total = sum(bits for _, bits, _ in runs)
    print(f"pattern_bench {patterns.count} patterns of version {patterns.version} read, "
          f"{'all' if chosen is None else len(patterns.selected)} applied in "
          f"{len(parts)} ranges ({', '.join(span(indices) for indices, _, _ in runs)}), {total} bits to compare")

    def run_one(part):
        return simulate(options.simulator, runs[part][2], f"{options.directory}/logs/range_{part}.log", options.timeout)

    with ThreadPoolExecutor(max_workers=len(runs)) as pool:
        results = list(pool.map(run_one, range(len(runs))))

    lines, reports = sum_ranges([(indices, bits) for indices, bits, _ in runs], results)
    for line in lines[:-1][:20] + reports:
        print(line)
    busy = sum(seconds for _, seconds in results)
    print(f"pattern_bench {time.time() - started:.0f} s wall on {len(runs)} jobs, "
          f"{busy / len(patterns.selected):.2f} s of the simulator a pattern")
    print(lines[-1])
    if not lines[-1].startswith("PATTERNS PASS"):
        sys.exit(1)


def sum_ranges(ranges, results):
    """The lines of one run over all the ranges (their MISMATCH and UNKNOWN lines and a verdict that
    sums the bench's own counts) and a report line a range. A range without a verdict of the bench is
    broken, except that one without bits to compare passes on the bench's refusal of an empty run."""
    compared = wrong = unknown = 0
    lines, reports, broken = [], [], []
    for part, ((indices, bits), (output, seconds)) in enumerate(zip(ranges, results)):
        lines += [line for line in output if line.startswith(("PATTERNS MISMATCH", "PATTERNS UNKNOWN"))]
        outcome, detail = verdict(output)
        last = output[-1] if output else ""
        passed = re.fullmatch(r"PATTERNS PASS (\d+) patterns \((\d+) to (\d+)\), (\d+) bits compared", last)
        differ = re.match(r"PATTERNS FAIL (\d+) of (\d+) compared bits differ in \d+ patterns, (\d+) unknown", last)
        unseen = re.match(r"PATTERNS FAIL (\d+) of (\d+) compared bits unknown", last)
        if outcome == "PASS" and passed and [int(value) for value in passed.groups()] == \
                [len(indices), indices[0], indices[-1], bits]:
            compared += bits
        elif outcome == "BROKEN" and detail == "no bits compared" and bits == 0:
            outcome, detail = "PASS", "no bits to compare"
        elif outcome == "MISMATCH" and differ:
            wrong += int(differ.group(1))
            compared += int(differ.group(2))
            unknown += int(differ.group(3))
        elif outcome == "UNKNOWN" and unseen:
            unknown += int(unseen.group(1))
            compared += int(unseen.group(2))
        else:
            broken.append(f"range {part} ({span(indices)}): {detail if outcome == 'BROKEN' else last}")
            outcome = "BROKEN"
        reports.append(f"PATTERNS RANGE {part} {span(indices)}: {outcome} {detail} ({seconds:.0f} s)")

    count = sum(len(indices) for indices, _ in ranges)
    total = sum(bits for _, bits in ranges)
    if broken:
        lines.append(f"PATTERNS FAIL {len(broken)} of {len(ranges)} ranges broken, first: {broken[0]}")
    elif wrong:
        lines.append(f"PATTERNS FAIL {wrong} of {compared} compared bits differ in {count} patterns, {unknown} unknown")
    elif unknown:
        lines.append(f"PATTERNS FAIL {unknown} of {compared} compared bits unknown in {count} patterns")
    elif compared == 0:
        lines.append("PATTERNS FAIL no bits compared")
    elif compared != total:
        lines.append(f"PATTERNS FAIL {compared} bits compared where the pattern file has {total}")
    else:
        lines.append(f"PATTERNS PASS {count} patterns in {len(ranges)} ranges, {compared} bits compared")
    return lines, reports


def faults_command(options):
    faults = read_sample(options.sample)
    needs_all = any(cls != "detected" or shift for _, _, cls, _, shift, _, _ in faults)
    only = {pattern for _, _, cls, pattern, shift, _, _ in faults if cls == "detected" and not shift}
    started = time.time()
    patterns = load_patterns(options.patterns, options.netlist,
                             lambda count: set(range(count)) if needs_all else sample(count) | only)
    for _, fault, cls, pattern, _, _, site in faults:
        if cls == "detected" and not 0 <= pattern < patterns.count:
            sys.exit(f"FAULT SAMPLE FAIL fault {fault} {site} detected by pattern {pattern} of {patterns.count}")

    directory = options.directory
    os.makedirs(f"{directory}/logs", exist_ok=True)

    def data(name, indices):
        bits = write_data(f"{directory}/{name}", patterns, indices)
        return bench_arguments(f"{directory}/{name}", patterns, indices, bits), bits

    plusargs = {"sample": data("sample", sorted(sample(patterns.count)))[0]}
    if any(cls == "detected" and shift for _, _, cls, _, shift, _, _ in faults):
        plusargs["all"] = data("all", list(range(patterns.count)))[0]
    for pattern in sorted(only):
        plusargs[pattern] = data(f"only_{pattern}", [pattern])[0]
    # A fault that must show no difference over every pattern runs as ranges side by side, as
    # check_patterns does, so that a few such faults don't hold up the sample.
    ranges = []
    if any(cls != "detected" for _, _, cls, _, _, _, _ in faults):
        for part, indices in enumerate(split(list(range(patterns.count)), options.jobs)):
            arguments, bits = data(f"range_{part}", indices)
            ranges.append((indices, bits, arguments))
    print(f"FAULT SAMPLE {len(faults)} faults, {patterns.count} patterns, data written in "
          f"{time.time() - started:.0f} s")

    # Runs: the fault-free one over the pattern sample, then those of each fault, the longest first.
    runs = []
    for select, fault, cls, pattern, shift, value, site in faults:
        if cls == "detected" and not shift:
            run = plusargs[pattern] + ["+stop_after=1"]
            applied = 1
        elif cls == "detected":
            prefix = sum(patterns.bits[:pattern + 1])
            run = [argument for argument in plusargs["all"] if not argument.startswith("+bits=")]
            run += [f"+apply={pattern + 1}", f"+bits={prefix}", "+stop_after=1"]
            applied = pattern + 1
        else:
            for part, (indices, _, arguments) in enumerate(ranges):
                runs.append((f"{select}_range_{part}", select, arguments, len(indices)))
            continue
        # A shift fault, or one that the chain test detects, must show whether the flops power up at 0 or at 1.
        if shift or patterns.kinds[pattern] == "chain":
            runs.append((f"{select}_zero", select, run + ["+power_up_zero"], applied))
            run = run + ["+power_up_one"]
        runs.append((select, select, run, applied))
    runs = [("none", 0, plusargs["sample"], len(sample(patterns.count)))] + \
        sorted(runs, key=lambda entry: -entry[3])

    cycles_per_pattern = patterns.longest() + 1

    def run_one(entry):
        name, select, arguments, applied = entry
        timeout = options.timeout_base + applied * cycles_per_pattern / options.slowest_speed
        return simulate(options.simulator, arguments + [f"+fault={select}"],
                        f"{directory}/logs/fault_{name}.log", timeout)

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(run_one, runs))

    agreed = 0
    outcome, detail = verdict(results[0][0])
    fault_free = outcome == "PASS"
    print(f"FAULT SAMPLE none selected: {'PASS' if fault_free else 'FAIL'} {detail} ({results[0][1]:.0f} s)")
    by_run = {name: result for (name, _, _, _), result in zip(runs, results)}
    for select, fault, cls, pattern, shift, value, site in faults:
        if cls == "detected":
            lines, seconds = by_run[select]
        else:
            parts = [by_run[f"{select}_range_{part}"] for part in range(len(ranges))]
            lines = sum_ranges([(indices, bits) for indices, bits, _ in ranges], parts)[0]
            seconds = max(part_seconds for _, part_seconds in parts)
        outcome, detail = verdict(lines)
        if f"{select}_zero" in by_run:
            zero_outcome, zero_detail = verdict(by_run[f"{select}_zero"][0])
            seconds += by_run[f"{select}_zero"][1]
            if zero_outcome != "MISMATCH":
                outcome, detail = zero_outcome, zero_detail + " (flops powered up at 0)"
        if cls == "detected":
            agrees = outcome == "MISMATCH"
            expected = f"detected by {pattern}{' (chain test)' if patterns.kinds[pattern] == 'chain' else ''}" \
                f"{' shift' if shift else ''}"
        elif cls == "possibly_detected":
            # The generator shows only an x against the good value, and the simulator's models
            # may resolve that x either way, so either outcome agrees; a broken run does not.
            agrees = outcome in ("PASS", "UNKNOWN", "MISMATCH")
            expected = f"{cls} (either outcome)"
        else:
            # An x where a known value is expected is no detection, as in the generator's simulation.
            agrees = outcome in ("PASS", "UNKNOWN")
            expected = cls
        agreed += agrees
        seen = {"PASS": "no difference", "MISMATCH": "differs at", "UNKNOWN": "no difference, x at",
                "BROKEN": "run broken:"}[outcome]
        # A difference ahead of the first detecting pattern is allowed: the generator's X can be
        # a known value in the netlist.
        first = re.match(r"pattern (\d+) ", detail)
        if outcome == "MISMATCH" and cls == "detected" and first and int(first.group(1)) < pattern:
            detail += ", ahead of the fault file's pattern"
        print(f"FAULT {fault} {site} sa{value} {expected}: {seen} {detail} ({seconds:.0f} s) "
              f"{'agrees' if agrees else 'DISAGREES'}")
    total = time.time() - started
    if agreed == len(faults) and fault_free:
        print(f"FAULT SAMPLE PASS {agreed} of {len(faults)} agree, in {total:.0f} s")
    else:
        print(f"FAULT SAMPLE FAIL {agreed} of {len(faults)} agree"
              f"{'' if fault_free else ', and the fault-free run failed'}, in {total:.0f} s")
        sys.exit(1)


def delays_command(options):
    """Each late transition of the list written by plant_delays.py on its fault's first detecting pattern:
    one later than the capture period must change a compared bit of that pattern and one inside it must
    not. With none turned on, every pattern of the list must pass."""
    started = time.time()
    sites = []
    with open(options.list) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 7 or not fields[0].isdigit() or not fields[5].isdigit():
                sys.exit(f"DELAY SAMPLE FAIL {options.list}:{number} not read: {line.strip()[:60]}")
            sites.append((int(fields[0]), fields[1], fields[2], float(fields[3]), fields[4], int(fields[5])))
    if not sites:
        sys.exit(f"DELAY SAMPLE FAIL {options.list} lists no late transitions")
    wanted = {site[5] for site in sites}
    patterns = load_patterns(options.patterns, options.netlist, lambda count: wanted)
    missing = sorted(wanted - set(patterns.patterns))
    if missing:
        sys.exit(f"DELAY SAMPLE FAIL {options.patterns} has no pattern {missing[0]}")
    wrong_kind = [site for site in sites if patterns.kinds[site[5]] != "transition"]
    if wrong_kind:
        sys.exit(f"DELAY SAMPLE FAIL {wrong_kind[0][2]}: pattern {wrong_kind[0][5]} is no transition pattern")
    period = float(patterns.capture_period)

    directory = options.directory
    os.makedirs(f"{directory}/logs", exist_ok=True)
    plusargs = {}
    for pattern in sorted(wanted):
        bits = write_data(f"{directory}/only_{pattern}", patterns, [pattern])
        plusargs[pattern] = bench_arguments(f"{directory}/only_{pattern}", patterns, [pattern], bits)
    every = sorted(wanted)
    bits = write_data(f"{directory}/every", patterns, every)
    runs = [("none", ["+delay=0"] + bench_arguments(f"{directory}/every", patterns, every, bits))]
    runs += [(str(site[0]), [f"+delay={site[0]}", "+stop_after=1"] + plusargs[site[5]]) for site in sites]

    def run_one(entry):
        name, arguments = entry
        return simulate(options.simulator, arguments, f"{directory}/logs/delay_{name}.log", options.timeout)

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(run_one, runs))

    outcome, detail = verdict(results[0][0])
    agreed = 0
    print(f"DELAY SAMPLE none turned on, patterns {' '.join(map(str, every))}: "
          f"{'PASS' if outcome == 'PASS' else 'FAIL'} {detail} ({results[0][1]:.0f} s)")
    for (select, kind, site, delay, fault, pattern), (lines, seconds) in zip(sites, results[1:]):
        outcome, detail = verdict(lines)
        late = delay > period
        if late:
            agrees = outcome == "MISMATCH" and detail.startswith(f"pattern {pattern} ")
        else:
            agrees = outcome == "PASS"
        agreed += agrees
        seen = {"PASS": "no difference", "MISMATCH": "differs at", "UNKNOWN": "no difference, x at",
                "BROKEN": "run broken:"}[outcome]
        print(f"DELAY {select} fault {fault} {kind} {site} {delay:g} ns "
              f"({'past' if late else 'inside'} the capture period), pattern {pattern}: {seen} {detail} "
              f"({seconds:.0f} s) {'agrees' if agrees else 'DISAGREES'}")
    fault_free = verdict(results[0][0])[0] == "PASS"
    total = time.time() - started
    if agreed == len(sites) and fault_free:
        print(f"DELAY SAMPLE PASS {agreed} of {len(sites)} agree, in {total:.0f} s")
    else:
        print(f"DELAY SAMPLE FAIL {agreed} of {len(sites)} agree{'' if fault_free else ', and the run without delays failed'}"
              f", in {total:.0f} s")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="bench data for a selection of patterns")
    write.add_argument("patterns")
    write.add_argument("netlist")
    write.add_argument("directory")
    chosen = write.add_mutually_exclusive_group()
    chosen.add_argument("--all", action="store_true", help="every pattern (default: the sample)")
    chosen.add_argument("--only", type=int, help="this pattern alone")
    faults = commands.add_parser("faults", help="runs the planted netlist for every fault of a sample")
    faults.add_argument("patterns")
    faults.add_argument("netlist")
    faults.add_argument("sample", help="the list written by plant_faults.py")
    faults.add_argument("simulator", help="the bench built on the planted netlist")
    faults.add_argument("directory")
    faults.add_argument("--jobs", type=int, default=4)
    faults.add_argument("--timeout-base", type=float, default=300)
    faults.add_argument("--slowest-speed", type=float, default=400, help="cycles per second")
    run = commands.add_parser("run", help="every pattern, in ranges run side by side")
    run.add_argument("patterns")
    run.add_argument("netlist")
    run.add_argument("simulator", help="the bench built on the netlist")
    run.add_argument("directory")
    run.add_argument("--jobs", type=int, default=8)
    run.add_argument("--timeout", type=float, default=3600, help="seconds a range")
    run.add_argument("--plusarg", action="append", default=[], help="passed to every run, such as +fault=3")
    run.add_argument("--only", help="these pattern numbers, separated by commas, instead of every pattern")
    delays = commands.add_parser("delays", help="runs the netlist with planted delays for each of its sites")
    delays.add_argument("patterns")
    delays.add_argument("netlist")
    delays.add_argument("list", help="the list written by plant_delays.py")
    delays.add_argument("simulator", help="the bench built on the netlist with the planted delays")
    delays.add_argument("directory")
    delays.add_argument("--jobs", type=int, default=4)
    delays.add_argument("--timeout", type=float, default=600, help="seconds a run")
    options = parser.parse_args()
    {"write": write_command, "run": run_command, "faults": faults_command,
     "delays": delays_command}[options.command](options)


if __name__ == "__main__":
    main()
