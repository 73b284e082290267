"""Coverage of the stuck-at test by fault class and by unit, as reStructuredText tables."""
import argparse
import collections
import re
import sys

CLASSES = ("detected", "possibly_detected", "unused", "tied", "blocked", "redundant", "untestable_held",
           "untestable_macro", "not_detected", "aborted")
UNDETECTABLE = ("unused", "tied", "blocked", "redundant")
CLASS_TITLES = {
    "detected": "detected",
    "possibly_detected": "possibly detected",
    "unused": "unused",
    "tied": "tied",
    "blocked": "blocked",
    "redundant": "redundant",
    "untestable_held": "untestable: held pins",
    "untestable_macro": "untestable: macros",
    "not_detected": "not detected",
    "aborted": "aborted",
}
SHORT_TITLES = {
    "detected": "DT", "possibly_detected": "PD", "unused": "UU", "tied": "TI", "blocked": "BL",
    "redundant": "RE", "untestable_held": "UH", "untestable_macro": "UM", "not_detected": "ND", "aborted": "AB",
}

INTRODUCTION = """\
Stuck-at coverage
=================

Test coverage is the share of detected faults among all faults but those that no test can
detect in any mode (unused, tied, blocked and redundant). Possibly detected faults get no
credit in it, and the comparison figure gives them half. Fault coverage is the share of
detected faults among all.

The classes are decided as follows. Unused, tied and blocked come from the structure and
the values that the tie cells alone fix, not from a search: an unused site has no path to an
output, a scan flop or a macro input, a tied site holds the stuck value, and every path from
a blocked site passes a pin that a tie value blocks. Redundant faults are proved untestable
by the SAT search with the held pins (``hclk``, ``test_mode``, ``rst_n``, ``hresetn``,
``scan_en``) and ``scan_in`` free, the macro outputs free and the macro inputs observed.
The two untestable classes stay in the denominator. Their faults are proved untestable
under the test set-up, and a test exists once the held pins are freed (``untestable_held``,
which also takes a fault that needs both) or once the macros are opened
(``untestable_macro``). Aborted faults are those whose search stopped undecided. A possibly
detected fault only ever showed an unknown response bit where a known one was expected.

The chain test (pattern 0) shifts 0011 through every chain and unloads it. A fault that
holds the clock of some scan flops at 0 freezes them at their unknown power-up value, which
hides the scan data behind them. Such a fault is simulated twice, with the frozen flop
nearest ``scan_out`` starting at 0 and at 1 and every other flop unknown, and a pattern is
credited only if it detects the fault in both runs. Every power-up state falls under one of
the two runs, and the three-valued simulation never turns a value that all these states
share into the wrong one, so the credit holds for any power-up state.
"""


def fail(message):
    sys.exit(f"fault_report FAIL {message}")


def unit_of(instance):
    """Two levels inside a lane, one elsewhere; cells at the top are grouped by what made them."""
    parts = instance.split(".")
    if len(parts) > 1:
        if parts[0].startswith("u_lane") and len(parts) > 2:
            return ".".join(parts[:2])
        return parts[0]
    if re.match(r"(clkbuf|clkload|clknet|cts)", instance):
        return "(clock tree)"
    if re.match(r"(input|output)\d+$", instance):
        return "(port buffers)"
    if re.match(r"(hold|rebuffer|split|wire|max_cap|max_length)\d*", instance):
        return "(repair buffers)"
    return "(top)"


def read_model(path):
    instances = []
    faults = []
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "node":
                kind = fields[2]
                if kind in ("gate", "macro_out", "macro_in"):
                    instances.append(fields[4] if kind == "gate" else fields[3])
                elif kind in ("flop", "clockgate"):
                    instances.append(fields[4])
                elif kind == "const":
                    instances.append("const")
                else:
                    fail(f"{path}:{number}: node kind {kind}")
            elif fields[0] == "fault":
                if len(fields) != 6:
                    fail(f"{path}:{number}: fault line")
                faults.append((int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5])))
            elif fields[0] == "end":
                ended = True
    if not ended:
        fail(f"{path} ends without 'end'")
    return instances, faults


def read_classes(path, count):
    classes = [None] * count
    ended = False
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["recon-stuck-at-faults", "1"]:
            fail(f"{path} is not a fault file")
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if fields == ["end"]:
                ended = True
                continue
            if len(fields) != 5 or fields[0] != "fault" or fields[2] not in CLASSES:
                fail(f"{path}:{number}: can't read: {line.strip()[:80]}")
            index = int(fields[1])
            if not 0 <= index < count or classes[index] is not None:
                fail(f"{path}:{number}: fault {index} out of range or twice")
            classes[index] = (fields[2], int(fields[3]), int(fields[4]))
    if not ended:
        fail(f"{path} ends without 'end'")
    missing = sum(1 for entry in classes if entry is None)
    if missing:
        fail(f"{path} leaves {missing} faults without a class")
    return classes


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}" if whole else "n/a"


def coverage(counts, whole):
    """Fault coverage, headline test coverage and the comparison with half credit, in percent."""
    testable = whole - sum(counts[name] for name in UNDETECTABLE)
    detected = counts["detected"]
    return (percent(detected, whole), percent(detected, testable),
            percent(detected + 0.5 * counts["possibly_detected"], testable))


def lost(counts):
    return sum(counts[name] for name in CLASSES if name != "detected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--units", type=int, default=15, help="units listed by faults lost")
    options = parser.parse_args()

    instances, faults = read_model(options.model)
    if not faults:
        fail(f"{options.model} has no faults")
    classes = read_classes(options.faults, len(faults))

    collapsed = collections.Counter(entry[0] for entry in classes)
    uncollapsed = collections.Counter()
    unit_collapsed = collections.defaultdict(collections.Counter)
    unit_uncollapsed = collections.defaultdict(collections.Counter)
    chain_test = 0
    for (node, _pin, _value, equivalents), (name, pattern, _shift) in zip(faults, classes):
        uncollapsed[name] += equivalents
        unit = unit_of(instances[node])
        unit_collapsed[unit][name] += 1
        unit_uncollapsed[unit][name] += equivalents
        chain_test += name == "detected" and pattern == 0

    total = len(faults)
    total_uncollapsed = sum(uncollapsed.values())
    print(INTRODUCTION)
    print("Classes")
    print("-------")
    print()
    rows = [[CLASS_TITLES[name], collapsed[name], uncollapsed[name]] for name in CLASSES]
    rows.append(["all", total, total_uncollapsed])
    print(table(["class", "collapsed", "uncollapsed"], rows))
    print()
    print(f"The chain test is the first detecting pattern of {chain_test} collapsed faults.")
    print()

    fault_cov, test_cov, test_half = coverage(collapsed, total)
    fault_cov_u, test_cov_u, test_half_u = coverage(uncollapsed, total_uncollapsed)
    print(table(["figure", "collapsed", "uncollapsed"], [
        ["test coverage (%)", test_cov, test_cov_u],
        ["test coverage, half credit for possibly detected (%), for comparison", test_half, test_half_u],
        ["fault coverage (%)", fault_cov, fault_cov_u],
    ]))
    print()

    print("By unit")
    print("-------")
    print()
    print(f"Units are listed by collapsed faults not detected, the {options.units} largest first, with the "
          "class abbreviations DT, PD, UU, TI, BL, RE, UH, UM, ND and AB in the order of the class table.")
    units = sorted(unit_collapsed, key=lambda unit: (-lost(unit_collapsed[unit]), unit))
    for title, by_unit in (("Collapsed", unit_collapsed), ("Uncollapsed", unit_uncollapsed)):
        rows = []
        groups = [(unit, by_unit[unit]) for unit in units[:options.units]]
        rest = collections.Counter()
        for unit in units[options.units:]:
            rest.update(by_unit[unit])
        if rest:
            groups.append((f"{len(units) - options.units} other units", rest))
        for unit, counts in groups:
            whole = sum(counts.values())
            rows.append([unit, whole] + [counts[name] for name in CLASSES] + [coverage(counts, whole)[1]])
        print()
        print(f"{title} faults:")
        print()
        print(table(["unit", "faults"] + [SHORT_TITLES[name] for name in CLASSES] + ["test coverage (%)"], rows))


if __name__ == "__main__":
    main()
