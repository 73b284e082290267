#!/usr/bin/env python3
"""Undetected transition faults of a generator run by cause, as a reStructuredText table."""
import argparse
import collections
import sys

from fault_report import table
from transition_ceiling import CAUSES, HELD, Model, classify, clock_sites, collapse, is_clock_mux, sites_of
from transition_report import read_classes

OUT = ("unused", "tied", "blocked", "redundant")
TRACED = (
    ("clock", "clock network, no missed edge shows (search)"),
    ("closed_launch", "launched only by banks whose gate no pattern opens at the launch edge"),
    ("closed_capture", "observed only by banks whose gate no pattern opens at the capture edge"),
    ("untestable_macro", "needs the macros (search)"),
    ("untestable_loc", "no loaded state launches and observes it (search)"),
    ("aborted", "search aborted"),
    ("not_detected", "not detected"),
)


def fail(message):
    sys.exit(f"transition_trace FAIL {message}")


def gate_of(model, net, depth=0):
    """Clock gate behind a clock net, through buffers and clock multiplexers, or None."""
    driver = model.driver[net]
    if driver < 0 or depth > 64:
        return None
    kind, type_index, instance, _, inputs, _ = model.nodes[driver]
    if kind == "clockgate":
        return instance
    if kind != "gate":
        return None
    program = model.types[type_index][2]
    if program == ["i0"]:
        return gate_of(model, inputs[0], depth + 1)
    if is_clock_mux(model, type_index):
        return gate_of(model, inputs[1], depth + 1) or gate_of(model, inputs[0], depth + 1)
    return None


def read_activity(path):
    opened = {"launch": set(), "capture": set()}
    with open(path) as stream:
        if stream.readline().split() != ["recon-transition-activity", "1"]:
            fail(f"{path} is not an activity file")
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] in ("free", "end"):
                continue
            if len(fields) != 9 or fields[0] != "edge" or fields[2] not in opened:
                fail(f"{path}:{number}: can't read: {line.strip()[:80]}")
            if fields[4] != "-":
                opened[fields[2]].update(fields[4].split(","))
    return opened


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tfaults", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--title", default="Undetected transition faults by cause")
    options = parser.parse_args()

    model = Model(options.model)
    sites = sites_of(model)
    roots = collapse(model, sites)
    sizes = collections.Counter(roots)
    faults = [item for item in range(len(roots)) if roots[item] == item]
    rows = read_classes(options.tfaults)
    if len(rows) != len(faults):
        fail(f"{options.tfaults} has {len(rows)} faults, the model {len(faults)}")
    causes = classify(model, sites)
    clock = clock_sites(model)
    opened = read_activity(options.activity)
    held = model.fixed_values(set(HELD))

    # read registers: flops whose D has a macro output in its cone
    from_macro = [False] * len(model.names)
    for kind, _, _, output, _, _ in model.nodes:
        if kind == "macro_out":
            from_macro[output] = True
    for index in model.order:
        output, inputs = model.nodes[index][3], model.nodes[index][4]
        from_macro[output] = any(from_macro[net] for net in inputs)
    flops = [index for index, node in enumerate(model.nodes) if node[0] == "flop"]
    reader = {index for index in flops if from_macro[model.nodes[index][4][0]]}
    bank = {index: gate_of(model, model.nodes[index][4][3]) for index in flops}

    def forward(sources):
        marked = [False] * len(model.names)
        for index in sources:
            marked[model.nodes[index][3]] = True
        for index in model.order:
            output, inputs = model.nodes[index][3], model.nodes[index][4]
            if held[output] is None:
                marked[output] = any(marked[net] for net in inputs)
        return marked

    def backward(sinks):
        marked = [False] * len(model.names)
        pending = []
        for index in sinks:
            for pin in (0, 3):
                net = model.nodes[index][4][pin]
                if not marked[net]:
                    marked[net] = True
                    pending.append(net)
        while pending:
            net = pending.pop()
            driver = model.driver[net]
            if driver < 0 or not model.combinational(driver):
                continue
            for source in model.nodes[driver][4]:
                if not marked[source]:
                    marked[source] = True
                    pending.append(source)
        return marked

    launches_open = forward([index for index in flops if bank[index] is None or bank[index] in opened["launch"]])
    chain = [index for index in flops if index in model.chain_flops]
    captures_open = backward([index for index in chain if bank[index] is None or bank[index] in opened["capture"]])

    collapsed, uncollapsed = collections.Counter(), collections.Counter()
    for item, (name, _, _) in zip(faults, rows):
        if name == "detected" or name in OUT:
            continue
        index, pin = sites[item >> 1]
        kind, _, _, output, inputs, _ = model.nodes[index]
        net = output if pin < 0 else inputs[pin]
        observe = output if pin < 0 or kind in ("gate", "clockgate") else net
        cause = causes[item >> 1]
        if cause is None:
            if (index, pin) in clock:
                cause = "clock" if name in ("untestable_loc", "untestable_macro") else name
            elif not launches_open[net]:
                cause = "closed_launch"
            elif kind != "flop" and not captures_open[observe]:
                cause = "closed_capture"
            else:
                cause = name
        collapsed[cause] += 1
        uncollapsed[cause] += sizes[item]
    order = [(name, title) for name, title in CAUSES] + list(TRACED)
    table_rows = [[title, f"{collapsed[name]:,}", f"{uncollapsed[name]:,}"] for name, title in order if
                  collapsed[name] or name in dict(CAUSES)]
    table_rows.append(["all undetected in the denominator", f"{sum(collapsed.values()):,}",
                       f"{sum(uncollapsed.values()):,}"])
    never = [sorted(set(bank.values()) - {None} - opened[edge]) for edge in ("launch", "capture")]
    print(options.title)
    print("=" * len(options.title))
    print()
    print(table(["cause", "collapsed", "uncollapsed"], table_rows))
    print()
    print(f"{len(reader)} read registers; clock gates never open at the launch edge: {len(never[0])}, "
          f"at the capture edge: {len(never[1])}.")
    for edge, names in zip(("launch", "capture"), never):
        if names:
            print(f"Never open at the {edge} edge: {', '.join(names[:12])}{' ...' if len(names) > 12 else ''}")


if __name__ == "__main__":
    main()
