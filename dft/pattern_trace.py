"""Tables of a run record: where the stuck-at patterns of generator runs go, by unit and by kind of fault.

Kinds follow the clock gates that the second run's netlist adds over the first's, matched by
instance name. A pattern is counted under the unit and the kind of most of the collapsed faults
that it detects first. Each table replaces the lines between its marker comments in the record."""
import argparse
import collections
import re
import sys

from fault_report import unit_of

FIGURES = (
    ("clock gates", "gates"),
    ("logic levels", "levels"),
    ("collapsed faults", "faults_collapsed"),
    ("clock gates turned on in the fill", "enable_gates"),
    ("gated clocks on, random patterns (%)", "enables_random"),
    ("gated clocks on, with the fill (%)", "enables_filled"),
    ("random blocks", "random_blocks"),
    ("random patterns kept", "random_patterns_kept"),
    ("faults left after the random patterns", "random_left"),
    ("searches", "searches"),
    ("generated patterns kept", "deterministic_patterns_kept"),
    ("patterns before compaction", "patterns_before_compaction"),
    ("patterns", "patterns"),
    ("test time (ms)", "test_time_ms"),
    ("test coverage, collapsed (%)", "test_coverage_percent"),
    ("test coverage, uncollapsed (%)", "test_coverage_uncollapsed_percent"),
    ("tests searched again into a pattern", "tests_refitted"),
    ("shift faults stopped before the last pattern", "shift_affecting_stopped"),
    ("shift pattern limit (0: none)", "shift_patterns_limit"),
    ("generator run time (s)", "time_total_s"),
    ("threads", "threads"),
)

KINDS = ("added gates: enable pin", "added gates: test enable pin", "added gates: clock pin and output",
         "added gates: enable logic", "their banks: flip-flops", "their banks: data logic", "other clock gates",
         "the rest")


def fail(message):
    sys.exit(f"pattern_trace FAIL {message}")


class Run:
    def __init__(self, label, model, faults, summary, log):
        self.label = label
        self.nodes = {}
        self.faults = []
        for line in open(model):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "node":
                kind, instance, numbers = fields[2], fields[4], [int(field) for field in fields[5:]]
                if kind == "macro_in":
                    output, inputs = None, numbers
                elif kind == "macro_out":
                    output, inputs = numbers[0], []
                else:
                    output, inputs = numbers[0], numbers[1:]
                self.nodes[int(fields[1])] = (kind, instance, output, inputs)
            elif fields[0] == "fault":
                self.faults.append((int(fields[2]), int(fields[3])))
        self.classes, self.first = [], []
        for line in open(faults):
            fields = line.split()
            if fields[0] == "fault":
                self.classes.append(fields[2])
                self.first.append(int(fields[3]))
        if len(self.classes) != len(self.faults):
            fail(f"{faults}: {len(self.classes)} faults, the model {model} has {len(self.faults)}")
        self.figures = {}
        for line in open(summary):
            fields = line.split()
            if len(fields) == 2:
                self.figures[fields[0]] = fields[1]
        if "patterns" not in self.figures:
            fail(f"{summary}: no pattern count")
        for line in open(log):
            found = re.search(r"random phase kept \d+ patterns from \d+ blocks, (\d+) faults left", line)
            if found:
                self.figures["random_left"] = found.group(1)
            found = re.search(r"in (\d+) levels", line)
            if found:
                self.figures["levels"] = found.group(1)
            found = re.search(r"gated clocks on in (\d+)% of random patterns, (\d+)% with the fill", line)
            if found:
                self.figures["enables_random"], self.figures["enables_filled"] = found.groups()
        if "random_left" not in self.figures:
            fail(f"{log}: no line of the random phase")
        self.gates = {instance for kind, instance, _, _ in self.nodes.values() if kind == "clockgate"}
        self.figures["gates"] = str(len(self.gates))
        self.figures.setdefault("enable_gates", "0")
        self.figures.setdefault("tests_refitted", "0")
        self.loads = collections.defaultdict(list)
        for node, (_, _, _, inputs) in self.nodes.items():
            for pin, net in enumerate(inputs):
                self.loads[net].append((node, pin))

    def banks(self, added):
        """Flip-flops clocked through buffers from an added gate, by instance"""
        flops = set()
        for node, (kind, instance, output, _) in self.nodes.items():
            if kind != "clockgate" or instance not in added:
                continue
            pending = [output]
            while pending:
                net = pending.pop()
                for load, pin in self.loads[net]:
                    kind_of_load, name, load_output, inputs = self.nodes[load]
                    if kind_of_load == "flop" and pin == 3:
                        flops.add(name)
                    elif kind_of_load == "gate" and len(inputs) == 1:
                        pending.append(load_output)
        return flops

    def kinds(self, added, bank):
        """Kind of every fault, with the sinks that each gate's output reaches: an added gate's
        enable, a bank flip-flop's data input, or anything else"""
        sinks = {}

        def sinks_of(net):
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in sinks:
                    continue
                gates = [self.nodes[load][2] for load, _ in self.loads[current] if self.nodes[load][0] == "gate"]
                if not expanded:
                    stack.append((current, True))
                    stack.extend((output, False) for output in gates if output not in sinks)
                    continue
                mask = 0
                for load, pin in self.loads[current]:
                    kind, instance, output, _ = self.nodes[load]
                    if kind == "gate":
                        mask |= sinks[output]
                    elif kind == "clockgate":
                        mask |= 1 if instance in added and pin == 0 else 4
                    elif kind == "flop":
                        mask |= 2 if instance in bank and pin == 0 else 4
                    else:
                        mask |= 4
                sinks[current] = mask
            return sinks[net]

        kinds = []
        for node, pin in self.faults:
            kind, instance, output, _ = self.nodes[node]
            if kind == "clockgate" and instance in added:
                kinds.append(KINDS[pin] if pin in (0, 1) else KINDS[2])
            elif kind == "clockgate":
                kinds.append(KINDS[6])
            elif kind == "flop" and instance in bank:
                kinds.append(KINDS[4])
            elif kind == "gate":
                mask = sinks_of(output)
                kinds.append(KINDS[3] if mask == 1 else KINDS[5] if mask == 2 else KINDS[7])
            else:
                kinds.append(KINDS[7])
        return kinds

    def leading(self, keys):
        """Patterns counted by the key of most of the faults that each detects first"""
        detected = collections.defaultdict(collections.Counter)
        for index, first in enumerate(self.first):
            if self.classes[index] == "detected" and first >= 0:
                detected[first][keys[index]] += 1
        patterns = collections.Counter()
        for count in detected.values():
            patterns[max(sorted(count), key=count.get)] += 1
        return patterns


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def replace(text, name, table_text):
    """The record with the lines between '.. pattern_trace: NAME' and '.. pattern_trace end' replaced"""
    lines = text.split("\n")
    start = f".. pattern_trace: {name}"
    if lines.count(start) != 1:
        fail(f"the record needs exactly one line '{start}'")
    begin = lines.index(start)
    try:
        end = lines.index(".. pattern_trace end", begin)
    except ValueError:
        fail(f"no '.. pattern_trace end' after '{start}'")
    return "\n".join(lines[:begin + 1] + ["", table_text, ""] + lines[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=5, action="append", required=True,
                        metavar=("LABEL", "MODEL", "FAULTS", "SUMMARY", "LOG"))
    parser.add_argument("--record", required=True)
    args = parser.parse_args()
    try:
        runs = [Run(*run) for run in args.run]
        record = open(args.record).read()
    except OSError as error:
        fail(f"{error.filename}: {error.strerror}")
    if len(runs) < 2:
        fail("--run takes the release before and the release after, and any further runs")
    names = [run.label.replace("_", " ") for run in runs]
    added = runs[1].gates - runs[0].gates
    if not added:
        fail(f"{names[1]} adds no clock gate over {names[0]}")
    bank = runs[1].banks(added)

    rows = [[title] + [run.figures.get(key, "") for run in runs] for title, key in FIGURES]
    record = replace(record, "runs", table(["figure"] + names, rows))

    units = [[unit_of(run.nodes[node][1]) for node, _ in run.faults] for run in runs]
    kinds = [run.kinds(added, bank) for run in runs]
    by_unit = [run.leading(keys) for run, keys in zip(runs, units)]
    by_kind = [run.leading(keys) for run, keys in zip(runs, kinds)]
    rows = []
    for unit in sorted(set().union(*by_unit), key=lambda unit: (-by_unit[1][unit], unit)):
        rows.append([unit] + [patterns[unit] for patterns in by_unit])
    rows.append(["all"] + [sum(patterns.values()) for patterns in by_unit])
    record = replace(record, "units", table(["unit"] + names, rows))

    rows = []
    for kind in KINDS:
        faults = [sum(1 for value in keys if value == kind) for keys in kinds[:2]]
        late = [sum(1 for index, value in enumerate(keys)
                    if value == kind and run.first[index] > int(run.figures["random_patterns_kept"]))
                for run, keys in zip(runs[:2], kinds[:2])]
        rows.append([kind] + faults + late + [patterns[kind] for patterns in by_kind])
    header = (["kind"] + [f"faults {name}" for name in names[:2]] + [f"late {name}" for name in names[:2]] +
              [f"patterns {name}" for name in names])
    record = replace(record, "kinds", table(header, rows))
    with open(args.record, "w") as stream:
        stream.write(record)


if __name__ == "__main__":
    main()
