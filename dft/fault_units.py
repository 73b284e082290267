"""Stuck-at faults by unit of two releases, with the clock gates that the second adds.

Both netlists of each release go through dft/test_model.py's model: the placed netlist with its
scan chains as it is, and the synthesized netlist with each flip-flop taken as its scan form, the
scan data input tied low and no chains traced, since the model reads no other flip-flop. Each
placed netlist must hold the flip-flops and clock gates of its release's synthesis, unit by unit."""
import argparse
import collections
import filecmp
import os
import re
import sys

from fault_report import unit_of
from test_model import Failure, Library, Model, Netlist

GROUPS = ("u_lane0.u_solver", "u_lane1.u_solver", "u_lane0.u_input", "u_lane1.u_input", "u_lane0.u_ped",
          "u_lane1.u_ped")
REST = "the rest"
FLOP = re.compile(r"sg13g2_dfrbpq_\d+$")


class Problem(Exception):
    pass


def group_of(instance):
    unit = unit_of(instance)
    return unit if unit in GROUPS else REST


def read_netlist(path):
    if not os.path.exists(path):
        raise Problem("No such file")
    netlist = Netlist(path)
    if netlist.unread:
        raise Problem(f"{path}: {len(netlist.unread)} statements not read, first: {netlist.unread[0]}")
    return netlist


def as_scan(netlist):
    """Each flip-flop of a synthesized netlist as the scan flip-flop of the same drive."""
    swapped = 0
    for number, (cell, name, connections) in enumerate(netlist.instances):
        if FLOP.match(cell):
            pins = [pin for pin, _ in connections]
            if "SCD" in pins or "SCE" in pins:
                raise Problem(f"{name}: {cell} with scan pins")
            netlist.instances[number] = ("sg13g2_s" + cell[len("sg13g2_"):], name,
                                         connections + [("SCD", ["1'b0"]), ("SCE", ["scan_en"])])
            swapped += 1
    if not swapped:
        raise Problem("no flip-flop to take as its scan form")
    netlist.constants.add("1'b0")


def model_of(path, library, synthesized):
    netlist = read_netlist(path)
    if synthesized:
        as_scan(netlist)
    model = Model(netlist, library)
    model.assign_roles()
    model.trace_clocks()
    if not synthesized:
        model.trace_chains()
    model.collapse()
    return model


def counts_of(model):
    """Collapsed and uncollapsed faults by group, clock gates by name and flip-flops by unit."""
    collapsed, uncollapsed = collections.Counter(), collections.Counter()
    for node, _pin, _value, size in model.faults:
        group = group_of(model.nodes[node].instance)
        collapsed[group] += 1
        uncollapsed[group] += size
    gates = {node.instance for node in model.nodes if node.kind == "clockgate"}
    flops = collections.Counter(unit_of(node.instance) for node in model.nodes if node.kind == "flop")
    return {"collapsed": collapsed, "uncollapsed": uncollapsed, "gates": gates, "flops": flops}


def signed(value):
    return f"{value:+,}" if value else "0"


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.rjust(width) if index else cell.ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    return lines + [rule, ""]


def fault_rows(before, after, extra=None):
    rows = []
    for group in GROUPS + (REST, None):
        row = ["all" if group is None else group] + (extra(group) if extra else [])
        for kind in ("collapsed", "uncollapsed"):
            values = [sum(run[kind].values()) if group is None else run[kind][group] for run in (before, after)]
            row += [f"{values[0]:,}", f"{values[1]:,}", signed(values[1] - values[0])]
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True,
                        help="LABEL=PLACED=SYNTH: a release's placed netlist and its synthesized netlist")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty of each macro")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    problems, runs = [], []
    if len(options.run) != 2:
        problems.append(f"{len(options.run)} runs given, 2 expected")
    try:
        library = Library([options.liberty], options.macro_liberty)
    except (Failure, OSError) as error:
        problems.append(str(error))
        library = None
    for item in options.run if library else []:
        parts = item.split("=")
        if len(parts) != 3:
            problems.append(f"not LABEL=PLACED=SYNTH: {item}")
            continue
        label, placed, synth = parts
        counts = {}
        for kind, path in (("placed", placed), ("synth", synth)):
            try:
                counts[kind] = counts_of(model_of(path, library, kind == "synth"))
            except (Problem, Failure, OSError) as error:
                problems.append(f"{label}: {path}: {str(error).splitlines()[0]}")
        if len(counts) < 2:
            continue
        differ = counts["placed"]["gates"] ^ counts["synth"]["gates"]
        if differ:
            problems.append(f"{label}: {len(differ)} clock gates differ between {placed} and {synth}, "
                            f"first {sorted(differ)[0]}")
        flops = counts["placed"]["flops"], counts["synth"]["flops"]
        units = sorted(unit for unit in set(flops[0]) | set(flops[1]) if flops[0][unit] != flops[1][unit])
        if units:
            problems.append(f"{label}: flip-flops of {units[0]}: {flops[0][units[0]]} in {placed}, "
                            f"{flops[1][units[0]]} in {synth}")
        runs.append({"label": label, "paths": (placed, synth), **counts})
    if problems:
        for problem in problems:
            print(f"fault_units FAIL {problem}")
        print(f"fault_units FAIL {len(problems)} problems; no table written")
        return 1

    before, after = runs
    one, two = before["label"], after["label"]
    gates = [run["placed"]["gates"] for run in runs]
    new, gone = gates[1] - gates[0], gates[0] - gates[1]

    def gate_columns(group):
        chosen = [{name for name in names if group is None or group_of(name) == group} for names in gates + [new]]
        return [str(len(names)) for names in chosen]

    title = f"Stuck-at faults by unit, release {one} and {two}"
    lines = [f".. Generated by dft/fault_units.py (make fault_counts) from the placed and synthesized netlists "
             f"of release {one} and {two}. Not edited by hand.", "", title, "=" * len(title), ""]
    for run in runs:
        placed, synth = run["paths"]
        beside = os.path.join(os.path.dirname(placed), "1_synth.v")
        same = os.path.exists(beside) and filecmp.cmp(beside, synth, shallow=False)
        lines.append(f"- Release {run['label']}: placed ``{placed}``, synthesized ``{synth}``"
                     + (", the same file as the synthesis that the placement read." if same else "."))
    lines += ["", "Faults are those of the test model (dft/test_model.py). Collapsed faults are its classes, "
              "each counted in the unit of its representative; uncollapsed faults are their members, two a "
              "modelled pin, counted with their class. Each placed netlist holds the flip-flops and clock gates "
              "of its synthesis in every unit.", ""]
    lines += ["Placed netlists", "---------------", "",
              f"The model with the scan chains, as the pattern generator reads it. Gates are clock gates; new are "
              f"those of release {two} that release {one} lacks by name. Each new gate brings two uncollapsed "
              f"faults on its scan-enable pin, {2 * len(new)} in all.", ""]
    header = ["Unit", f"gates {one}", f"gates {two}", "new"] + [
        word for kind in ("collapsed", "uncollapsed") for word in (f"{kind} {one}", f"{kind} {two}", "change")]
    lines += table(header, fault_rows(before["placed"], after["placed"], gate_columns))
    if gone:
        lines += [f"Clock gates of release {one} that release {two} lacks: {len(gone)}.", ""]
    lines += ["Synthesized netlists", "--------------------", "",
              "The model with each flip-flop taken as its scan form (scan data tied low) and no chains. "
              "Synthesis restructures logic across unit boundaries, so units whose RTL did not change move too.",
              ""]
    header = ["Unit"] + [word for kind in ("collapsed", "uncollapsed")
                         for word in (f"{kind} {one}", f"{kind} {two}", "change")]
    lines += table(header, fault_rows(before["synth"], after["synth"]))
    with open(options.out + ".tmp", "w") as stream:
        stream.write("\n".join(lines))
    os.replace(options.out + ".tmp", options.out)
    change = sum(after["placed"]["uncollapsed"].values()) - sum(before["placed"]["uncollapsed"].values())
    print(f"fault_units: {len(new)} new clock gates, {signed(change)} uncollapsed faults placed; "
          f"table in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
