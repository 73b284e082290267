#!/usr/bin/env python3
"""Transition fault listing and coverage by class and unit, from the test model and the generator's classes."""
import argparse
import collections
import os
import sys

from fault_report import table, unit_of
from fault_units import GROUPS, REST, group_of
from test_model import FLOP_PINS, CLOCK_GATE_PINS, Failure, Library
from transition_ceiling import Model, collapse, sites_of

CLASSES = ("detected", "unused", "tied", "blocked", "redundant", "untestable_macro", "untestable_loc",
           "not_detected", "aborted")
UNDETECTABLE = ("unused", "tied", "blocked", "redundant")
SHORT = {"detected": "DT", "unused": "UU", "tied": "TI", "blocked": "BL", "redundant": "RE",
         "untestable_macro": "UM", "untestable_loc": "UL", "not_detected": "ND", "aborted": "AB"}
TITLES = {"detected": "detected", "unused": "unused", "tied": "tied", "blocked": "blocked", "redundant": "redundant",
          "untestable_macro": "untestable: macros", "untestable_loc": "untestable by launch-on-capture",
          "not_detected": "not detected", "aborted": "aborted"}

INTRODUCTION = """\
Transition coverage
===================

Every pin of the stuck-at fault list has a slow-to-rise and a slow-to-fall fault, merged only
through buffers, inverters and fanout-free connections. A pattern detects a fault when the
launch cycle sets the site to its old value, the capture cycle's good value is the new one, and
the site held at the old value through the capture cycle changes a chain flop that the capture
edge clocks. A clock-network site slow to rise misses the launch edge behind it, one slow to fall
the capture edge. Unused, tied, blocked and redundant faults leave the denominator as in the
stuck-at test; a redundant fault's stuck-at fault at its old value has no test in one cycle even
with the held pins free and the macros open. Faults that no launch-on-capture pattern can test
stay in the denominator (``untestable_loc``), as do those that only the macros could test
(``untestable_macro``).
"""


def fail(message):
    sys.exit(f"transition_report FAIL {message}")


def read_classes(path):
    rows = []
    with open(path) as stream:
        if stream.readline().split() != ["recon-transition-faults", "1"]:
            fail(f"{path} is not a transition fault file")
        ended = False
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if fields == ["end"]:
                ended = True
                continue
            if ended or len(fields) != 5 or fields[0] != "fault" or fields[2] not in CLASSES \
                    or int(fields[1]) != len(rows):
                fail(f"{path}:{number}: can't read: {line.strip()[:80]}")
            rows.append((fields[2], int(fields[3]), int(fields[4])))
    if not ended:
        fail(f"{path} ends without 'end'")
    return rows


def pin_name(model, library, index, pin):
    kind, type_index, _, _, _, macro_pin = model.nodes[index]
    if kind == "gate":
        name, inputs, _ = model.types[type_index]
        if pin >= 0:
            return inputs[pin]
        cell = library.cell(name)
        if cell is None:
            fail(f"cell {name} is not in the Liberty")
        return cell.output
    if kind == "flop":
        return "Q" if pin < 0 else FLOP_PINS[pin]
    if kind == "clockgate":
        return "GCLK" if pin < 0 else CLOCK_GATE_PINS[pin]
    return macro_pin


def coverage(counts, whole):
    testable = whole - sum(counts[name] for name in UNDETECTABLE)
    return (f"{100.0 * counts['detected'] / whole:.2f}" if whole else "n/a",
            f"{100.0 * counts['detected'] / testable:.2f}" if testable else "n/a")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tfaults", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--sites", required=True, help="listing to write")
    parser.add_argument("--units", type=int, default=15)
    options = parser.parse_args()

    model = Model(options.model)
    sites = sites_of(model)
    roots = collapse(model, sites)
    sizes = collections.Counter(roots)
    faults = [(item, sizes[item]) for item in range(len(roots)) if roots[item] == item]
    rows = read_classes(options.tfaults)
    if len(rows) != len(faults):
        fail(f"{options.tfaults} has {len(rows)} faults, the model {len(faults)}")
    for index, ((item, size), (_, _, equivalents)) in enumerate(zip(faults, rows)):
        if size != equivalents:
            fail(f"{options.tfaults}: fault {index} stands for {equivalents} faults, the model's class for {size}")
    try:
        library = Library([options.liberty], options.macro_liberty)
    except (Failure, OSError) as error:
        fail(str(error).splitlines()[0])

    lines = ["recon-transition-sites 1"]
    collapsed, uncollapsed = collections.Counter(), collections.Counter()
    unit_collapsed = collections.defaultdict(collections.Counter)
    unit_uncollapsed = collections.defaultdict(collections.Counter)
    group_collapsed = collections.defaultdict(collections.Counter)
    group_uncollapsed = collections.defaultdict(collections.Counter)
    for index, ((item, size), (name, pattern, _)) in enumerate(zip(faults, rows)):
        node, pin = sites[item >> 1]
        instance = model.nodes[node][2]
        lines.append(f"{index} {'str' if item & 1 else 'stf'} {instance}/{pin_name(model, library, node, pin)} "
                     f"{name} {pattern}")
        collapsed[name] += 1
        uncollapsed[name] += size
        unit = unit_of(instance)
        unit_collapsed[unit][name] += 1
        unit_uncollapsed[unit][name] += size
        group_collapsed[group_of(instance)][name] += 1
        group_uncollapsed[group_of(instance)][name] += size
    lines.append("end")
    temporary = options.sites + ".tmp"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(temporary, options.sites)

    print(INTRODUCTION)
    print("Classes")
    print("-------")
    print()
    total, total_uncollapsed = len(faults), sum(uncollapsed.values())
    rows_out = [[TITLES[name], collapsed[name], uncollapsed[name]] for name in CLASSES]
    rows_out.append(["all", total, total_uncollapsed])
    print(table(["class", "collapsed", "uncollapsed"], rows_out))
    print()
    fault_cov, test_cov = coverage(collapsed, total)
    fault_cov_u, test_cov_u = coverage(uncollapsed, total_uncollapsed)
    print(table(["figure", "collapsed", "uncollapsed"], [["test coverage (%)", test_cov, test_cov_u],
                                                         ["fault coverage (%)", fault_cov, fault_cov_u]]))
    print()
    print("By unit group")
    print("-------------")
    print()
    print("The groups of the stuck-at fault counts (dft/fault_units.py), collapsed and uncollapsed.")
    group_rows = []
    for group in GROUPS + (REST,):
        row = [group]
        for by_group in (group_collapsed, group_uncollapsed):
            counts = by_group[group]
            whole = sum(counts.values())
            row += [whole, counts["detected"], coverage(counts, whole)[1]]
        group_rows.append(row)
    print()
    print(table(["group", "faults", "DT", "test coverage (%)", "uncollapsed", "DT", "test coverage (%)"], group_rows))
    print()
    print("By unit")
    print("-------")
    print()
    print(f"Units are listed by collapsed faults not detected, the {options.units} largest first, with the class "
          f"abbreviations {', '.join(SHORT[name] for name in CLASSES[:-1])} and {SHORT[CLASSES[-1]]} in the order "
          "of the class table.")
    lost = lambda counts: sum(counts[name] for name in CLASSES if name != "detected")
    units = sorted(unit_collapsed, key=lambda unit: (-lost(unit_collapsed[unit]), unit))
    for title, by_unit in (("Collapsed", unit_collapsed), ("Uncollapsed", unit_uncollapsed)):
        groups = [(unit, by_unit[unit]) for unit in units[:options.units]]
        rest = collections.Counter()
        for unit in units[options.units:]:
            rest.update(by_unit[unit])
        if rest:
            groups.append((f"{len(units) - options.units} other units", rest))
        table_rows = []
        for unit, counts in groups:
            whole = sum(counts.values())
            table_rows.append([unit, whole] + [counts[name] for name in CLASSES] + [coverage(counts, whole)[1]])
        print()
        print(f"{title} faults:")
        print()
        print(table(["unit", "faults"] + [SHORT[name] for name in CLASSES] + ["test coverage (%)"], table_rows))


if __name__ == "__main__":
    main()
