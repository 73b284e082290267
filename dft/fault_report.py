"""Coverage of the stuck-at test by fault class and by unit, as reStructuredText tables."""
import argparse
import collections
import re
import sys

CLASSES = ("detected", "redundant", "tied_or_held", "macro_blocked", "not_detected", "possibly_detected",
           "aborted")
UNTESTABLE = ("redundant", "tied_or_held", "macro_blocked")
CLASS_TITLES = {
    "detected": "detected",
    "redundant": "redundant (proved untestable)",
    "tied_or_held": "untestable: tie cells and held inputs",
    "macro_blocked": "untestable: blocked by a macro",
    "not_detected": "not detected",
    "possibly_detected": "not detected: an x hides the difference",
    "aborted": "not detected: search aborted",
}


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--units", type=int, default=12, help="units listed by faults left")
    options = parser.parse_args()

    instances, faults = read_model(options.model)
    if not faults:
        fail(f"{options.model} has no faults")
    classes = read_classes(options.faults, len(faults))

    collapsed = collections.Counter(entry[0] for entry in classes)
    uncollapsed = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for (node, _pin, _value, equivalents), (name, _pattern, _shift) in zip(faults, classes):
        uncollapsed[name] += equivalents
        by_unit[unit_of(instances[node])][name] += 1

    total = len(faults)
    total_uncollapsed = sum(uncollapsed.values())
    rows = [[CLASS_TITLES[name], collapsed[name], uncollapsed[name]] for name in CLASSES]
    rows.append(["all", total, total_uncollapsed])
    print(table(["class", "collapsed", "uncollapsed"], rows))
    print()

    def coverage(counts, whole):
        untestable = sum(counts[name] for name in UNTESTABLE)
        return percent(counts["detected"], whole), percent(counts["detected"], whole - untestable)

    fault_cov, test_cov = coverage(collapsed, total)
    fault_cov_u, test_cov_u = coverage(uncollapsed, total_uncollapsed)
    print(table(["figure", "collapsed", "uncollapsed"], [
        ["fault coverage (%)", fault_cov, fault_cov_u],
        ["test coverage (%)", test_cov, test_cov_u],
    ]))
    print()

    def left(counts):
        return counts["not_detected"] + counts["possibly_detected"] + counts["aborted"]

    units = sorted(by_unit, key=lambda unit: (-(left(by_unit[unit]) + sum(by_unit[unit][name] for name in UNTESTABLE)), unit))
    rows = []
    for unit in units[:options.units]:
        counts = by_unit[unit]
        unit_total = sum(counts.values())
        rows.append([unit, unit_total, counts["detected"], left(counts), counts["macro_blocked"],
                     counts["tied_or_held"], counts["redundant"], coverage(counts, unit_total)[1]])
    rest = collections.Counter()
    for unit in units[options.units:]:
        rest.update(by_unit[unit])
    if rest:
        rest_total = sum(rest.values())
        rows.append([f"{len(units) - options.units} other units", rest_total, rest["detected"], left(rest),
                     rest["macro_blocked"], rest["tied_or_held"], rest["redundant"], coverage(rest, rest_total)[1]])
    print(table(["unit", "faults", "detected", "not detected", "macro", "tied or held", "redundant",
                 "test coverage (%)"], rows))


if __name__ == "__main__":
    main()
