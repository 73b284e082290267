"""Power of the sign-off power runs by unit and group, with the clock gates and the held register banks."""
import argparse
import os
import re
import sys

from power_groups import (CLOCK_PORTS, FIGURES, GROUPS, TOLERANCE_MW, InputError, Netlist, clock_network, clock_pins,
                          counted, read_cells, read_power, read_report)

STAGES = ("u_input", "u_ped", "u_nv", "u_solver", "u_xp")
TABLE_WRAPPERS = ("u_tmpl", "u_chol", "u_xpt", "u_ped0", "u_ped1", "u_ped2")
LANE_UNITS = STAGES + tuple(f"u_tables.{wrapper}" for wrapper in TABLE_WRAPPERS) + ("u_tables",)
UNITS = [f"u_lane{lane}.{unit}" for lane in (0, 1) for unit in LANE_UNITS + ("",)] + \
    ["u_records", "u_regs", "u_ahb", "u_bist"]
TOP = "top level"

# Cells that the layout flow adds are named by the tool that adds them, never after a unit.
OUTSIDE = (
    ("clock tree", r"clkbuf_|clkload|clock_repeater_"),
    ("fanout buffers", r"fanout\d+$"),
    ("rebuffers", r"rebuffer\d+$"),
    ("remapped logic", r"remap\d+$"),
    ("hold buffers", r"hold\d+$|hold_pad_\d+$"),
    ("slew and load buffers", r"load_slew\d+$|max_cap\d+$|wire\d+$|split\d+$|eco_buffer_\d+$"),
    ("port buffers", r"input\d+$|output\d+$|scan_in_buffer_\d+$"),
    ("antenna diodes and fill", r"ANTENNA_|FILLER_|TAP_|PHY_"),
)
OUTSIDE_ROWS = [f"outside: {kind}" for kind, _ in OUTSIDE]
OUTSIDE_NAME = re.compile("|".join(f"(?P<kind{index}>{pattern})" for index, (_, pattern) in enumerate(OUTSIDE)))
SYNTHESIS_NAME = re.compile(r"_\d+_$")

ACTIVITY_LINE = re.compile(r'set "::so::activity\((?P<name>[^"]+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
ACTIVITY_TRAILER = "foreach {objects setter}"
NUMBER = re.compile(r"-?[\d.]+(e[+-]\d+)?$|--$")
BANK_INDEX = re.compile(r"(\[\d+\])+$")
BANKS_LISTED = 20


def unit_of(name):
    """Row of the unit table that an instance belongs to, or None for a name of no known kind."""
    outside = OUTSIDE_NAME.match(name)
    if outside:
        return OUTSIDE_ROWS[int(outside.lastgroup[4:])]
    for unit in UNITS:
        if not unit.endswith(".") and name.startswith(unit + "."):
            return unit
    for unit in UNITS:
        if unit.endswith(".") and name.startswith(unit):
            return unit
    if SYNTHESIS_NAME.match(name) or "." in name or "$" in name:
        return TOP
    return None


def unit_label(unit):
    return f"{unit[:-1]}, lane level" if unit.endswith(".") else unit


def read_activity(path, problems):
    """Toggle rate per second of every pin and port of a sign-off activity file."""
    activity = {}
    try:
        stream = open(path)
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return None
    with stream:
        for number, text in enumerate(stream, start=1):
            if text.startswith(ACTIVITY_TRAILER):
                break
            match = ACTIVITY_LINE.match(text.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                toggles, duty = float(match.group("rate")), float(match.group("duty"))
                if toggles < 0 or not 0 <= duty <= 1:
                    raise ValueError
            except ValueError:
                problems.append(f"{path}:{number}: line not read: {text.strip()[:80]}")
                continue
            activity[TCL_ESCAPE.sub(r"\1", match.group("name"))] = toggles
    if not activity and not problems:
        problems.append(f"{path}: no activity")
    return activity


class Gate:
    def __init__(self, name):
        self.name = name
        self.parent = None
        self.children = []
        self.buffers = []
        self.registers = []
        self.macros = []

    def all_registers(self):
        return self.registers + [name for child in self.children for name in child.all_registers()]

    def all_macros(self):
        return self.macros + [name for child in self.children for name in child.all_macros()]

    def branch(self):
        return [self.name] + self.buffers + [name for child in self.children for name in child.branch()]

    def outermost(self):
        return self if self.parent is None else self.parent.outermost()


def clock_gates(netlist, cells, network):
    """Every clock gate with the buffers, registers, macros and inner gates that its output reaches."""
    gates = {name: Gate(name) for name, cell in netlist.cell.items() if cells[cell][0] == "gate"}
    for gate in gates.values():
        queue = list(netlist.outputs.get(gate.name, ()))
        seen = set(queue)
        while queue:
            for name, pin in netlist.sinks.get(queue.pop(), ()):
                kind, pins = cells[netlist.cell[name]]
                if kind == "gate":
                    if pins[pin].gate_clock:
                        gate.children.append(gates[name])
                        gates[name].parent = gate
                elif kind in ("register", "macro"):
                    if pins[pin].clock:
                        (gate.registers if kind == "register" else gate.macros).append(name)
                elif name in network:
                    gate.buffers.append(name)
                    for net in netlist.outputs.get(name, ()):
                        if net not in seen:
                            seen.add(net)
                            queue.append(net)
    return gates


def clock_pin(cells, cell):
    return next(pin for pin, data in cells[cell][1].items() if data.gate_clock or data.clock)


def output_pin(cells, cell):
    outputs = [pin for pin, data in cells[cell][1].items() if data.direction == "output"]
    return "Q" if "Q" in outputs else "GCLK" if "GCLK" in outputs else outputs[0]


def rate(activity, name, pin, path, problems):
    value = activity.get(f"{name}.{pin}")
    if value is None:
        problems.append(f"{path}: pin {name}.{pin} has no activity")
        return 0.0
    return value


def table(header, rows, spans=None):
    """Lines of an RST simple table; spans puts a row of labels, each over some columns, above the header."""
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    if spans:
        position = 0
        for label, count in spans:
            width = sum(widths[position:position + count]) + 2 * (count - 1)
            if len(label) > width:
                widths[position + count - 1] += len(label) - width
            position += count
    border = "  ".join("=" * width for width in widths)
    numeric = [all(NUMBER.match(cell) for cell in column[1:]) for column in columns]

    def line(cells):
        return "  ".join(cell.rjust(width) if right else cell.ljust(width)
                         for cell, width, right in zip(cells, widths, numeric)).rstrip()

    lines = [border]
    if spans:
        labels, rules, position = [], [], 0
        for label, count in spans:
            width = sum(widths[position:position + count]) + 2 * (count - 1)
            labels.append(label.ljust(width))
            rules.append("-" * width)
            position += count
        lines += ["  ".join(labels).rstrip(), "  ".join(rules)]
    lines += [line(header), border] + [line(row) for row in rows] + [border, ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the final netlist that the power runs read")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--out", required=True, help="the RST file of tables")
    parser.add_argument("tables", nargs="+",
                        help="RUN/power/instances.tsv of sign-off runs, with RUN/report.json and "
                             "RUN/activity/activity.tcl; the held register banks are ranked on the first")
    options = parser.parse_args()

    try:
        cells = read_cells(options.liberty)
        netlist = Netlist(options.netlist, cells)
        netlist.resolve()
        network, unloaded, _, _, _ = clock_network(netlist, cells)
    except InputError as error:
        print(f"power_units FAIL {error}")
        return 1
    problems = []
    units = {}
    for name in sorted(netlist.cell):
        units[name] = unit_of(name)
        if units[name] is None:
            problems.append(f"{options.netlist}: instance {name} is in no unit, not at the top level and of no "
                            f"known layout kind")

    # power, report and activity of each run
    runs = []
    for path in options.tables:
        folder = os.path.normpath(os.path.join(path, os.pardir, os.pardir))
        count = len(problems)
        report = os.path.join(folder, "report.json")
        label, figures = read_report(report, problems)
        rows = read_power(path, netlist, problems)
        activity_path = os.path.join(folder, "activity", "activity.tcl")
        activity = read_activity(activity_path, problems)
        runs.append({"label": label or path, "report": report, "figures": figures, "rows": rows,
                     "activity": activity, "activity_path": activity_path, "clean": len(problems) == count})

    # the instances of each run against its report
    for run in runs:
        if not run["clean"]:
            continue
        total = [sum(values[index] for values in run["rows"].values()) for index in range(4)]
        for index, key in enumerate(FIGURES):
            if abs(total[index] - run["figures"][key]) > TOLERANCE_MW:
                problems.append(f"{run['report']}: the instances sum to {total[index]:.4f} mW of "
                                f"{key.replace('_', ' ')}, the report has {run['figures'][key]:.4f} mW")
        run["total"] = total[3]

    # clock gates, and the registers behind none of them by RTL name
    gates = clock_gates(netlist, cells, network)
    gated = {name for gate in gates.values() for name in gate.all_registers()}
    registers = sorted({name for name, _ in clock_pins(netlist, cells) if cells[netlist.cell[name]][0] == "register"})
    banks = {}
    for name in registers:
        if name not in gated:
            banks.setdefault(BANK_INDEX.sub("[...]", name.split("$")[0]), []).append(name)

    # open share of every gate and data change share of every ungated register
    for run in runs:
        if not run["clean"]:
            continue
        activity, path = run["activity"], run["activity_path"]
        run["clocks"] = {port: activity.get(port) for port in CLOCK_PORTS}
        if None in run["clocks"].values():
            missing = " or ".join(port for port, value in run["clocks"].items() if value is None)
            problems.append(f"{path}: no activity for {missing}")
            continue
        run["open"] = {}
        for gate in gates.values():
            outermost = gate.outermost().name
            reference = rate(activity, outermost, clock_pin(cells, netlist.cell[outermost]), path, problems)
            opened = rate(activity, gate.name, output_pin(cells, netlist.cell[gate.name]), path, problems)
            run["open"][gate.name] = (opened / reference if reference else 0.0, reference)
        run["changes"] = {}
        for members in banks.values():
            for name in members:
                cell = netlist.cell[name]
                clock = rate(activity, name, clock_pin(cells, cell), path, problems)
                data = rate(activity, name, output_pin(cells, cell), path, problems)
                # a clock pin toggles twice a cycle and a data pin at most once
                run["changes"][name] = 2 * data / clock if clock else None
    if problems:
        for problem in problems:
            print(f"power_units FAIL {problem}")
        print(f"power_units FAIL {counted(len(problems), 'problem')} in {counted(len(runs), 'run')}")
        return 1

    def group(name):
        kind = cells[netlist.cell[name]][0]
        if name in network or name in unloaded:
            return GROUPS[0]
        return GROUPS[3] if kind == "macro" else GROUPS[1] if kind == "register" else GROUPS[2]

    groups = {name: group(name) for name in netlist.cell}
    order = UNITS + [TOP] + OUTSIDE_ROWS
    for run in runs:
        sums = {unit: {key: 0.0 for key in GROUPS} for unit in order}
        for name, values in run["rows"].items():
            sums[units[name]][groups[name]] += values[3]
        run["units"] = sums

    # held bits of each bank, ranked on the first run
    held = []
    for bank, members in banks.items():
        shares, powers = [], []
        for run in runs:
            live = [run["changes"][name] for name in members if run["changes"][name] is not None]
            shares.append(1 - sum(live) / len(live) if live else None)
            powers.append(sum(run["rows"][name][3] for name in members))
        if shares[0] is None:
            continue
        enabled = sum("$_DFFE" in name or "$_SDFFE" in name for name in members)
        held.append((len(members) * shares[0], bank, len(members), enabled, shares, powers))
    held.sort(key=lambda item: (-item[0], -item[5][0], item[1]))

    # the tables
    lines = ["Power by unit", "=============", ""]
    lines += [f"The final netlist is ``{options.netlist}``, with {len(netlist.cell)} instances. "
              f"Power is in mW at each run's power window.", ""]
    lines += table(["Run", "Total mW", "clk toggles/s", "hclk toggles/s"],
                   [[run["label"], f"{run['total']:.3f}", f"{run['clocks']['clk']:.4g}", f"{run['clocks']['hclk']:.4g}"]
                    for run in runs])
    lines += ["Units are hierarchy prefixes of the instance names. Outside the units stand the cells that the layout "
              "flow adds, which are known by the prefix that each step gives them: clock tree (clkbuf, clkload, "
              "clock_repeater), fanout buffers (fanout), rebuffers (rebuffer), remapped logic (remap), hold buffers "
              "(hold, hold_pad), slew and load buffers (load_slew, max_cap, wire, split, and the ECO stage's eco_buffer), port buffers (input, output, "
              "scan_in_buffer), and antenna diodes and fill (ANTENNA, FILLER). The top level holds the rest, which "
              "is synthesis' own names and the top module's instances.", ""]
    short = ("clock", "registers", "logic", "macros", "total")
    header = ["Unit"] + [word for _ in runs for word in short]
    rows = []
    for unit in order:
        row = [unit_label(unit)]
        for run in runs:
            values = [run["units"][unit][key] for key in GROUPS]
            row += [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"]
        rows.append(row)
    row = ["total"]
    for run in runs:
        values = [sum(run["units"][unit][key] for unit in order) for key in GROUPS]
        row += [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"]
    rows.append(row)
    lines += table(header, rows, [("", 1)] + [(run["label"], len(short)) for run in runs])

    register_count = len(registers)
    lines += ["Clock gates", "-----------", ""]
    lines += [f"{counted(len(gates), 'clock gate stands', 'clock gates stand')} in the netlist. {len(gated)} of "
              f"{register_count} registers are clocked behind one of them. A gate's output reaches registers and "
              f"macro clock pins through the clock tree buffers that follow it, and inner gates count within the "
              f"outer one as well. The open share is the gate's output toggle rate over the rate at its outermost "
              f"gate's clock pin, so the share of cycles in which its clock runs. The branch power is that of the "
              f"gate and the buffers behind it.", ""]
    header = ["Gate", "Unit", "Clock", "Registers", "Macro pins", "Buffers"] + \
        [word for _ in runs for word in ("open %", "branch mW")]
    rows = []
    for gate in sorted(gates.values(), key=lambda gate: (order.index(units[gate.name]), gate.name)):
        reference = runs[0]["open"][gate.name][1]
        port = min(CLOCK_PORTS, key=lambda port: abs(runs[0]["clocks"][port] - reference))
        clock = port if abs(runs[0]["clocks"][port] - reference) <= 0.01 * reference else "stopped"
        if gate.parent:
            clock = "inner"
        row = [gate.name, unit_label(units[gate.name]), clock, str(len(gate.all_registers())),
               str(len(gate.all_macros())), str(len(gate.buffers))]
        for run in runs:
            branch = sum(run["rows"][name][3] for name in gate.branch())
            row += [f"{100 * run['open'][gate.name][0]:.1f}", f"{branch:.3f}"]
        rows.append(row)
    lines += table(header, rows, [("", 6)] + [(run["label"], 2) for run in runs])

    ungated = register_count - len(gated)
    lines += ["Held register banks", "-------------------", ""]
    lines += [f"{counted(ungated, 'register is', 'registers are')} clocked behind no gate. They are grouped into banks "
              f"by their RTL name, and a bank's held share is the share of clock cycles in which its outputs keep "
              f"their value, as a mean over its bits. The {BANKS_LISTED} banks with the most held bits (width times "
              f"held share) in the first run are listed, with the power of their registers. Enabled bits are those "
              f"that synthesis keeps with a feedback multiplexer.", ""]
    header = ["Bank", "Bits", "Enabled"] + [word for _ in runs for word in ("held %", "mW")]
    rows = []
    for _, bank, width, enabled, shares, powers in held[:BANKS_LISTED]:
        row = [bank, str(width), str(enabled)]
        for share, power in zip(shares, powers):
            row += ["--" if share is None else f"{100 * share:.1f}", f"{power:.3f}"]
        rows.append(row)
    lines += table(header, rows, [("", 3)] + [(run["label"], 2) for run in runs])

    temporary = options.out + ".tmp"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines))
    os.replace(temporary, options.out)

    for run in runs:
        print(f"power_units ok   {run['label']}: {len(run['rows'])} instances sum to {run['total']:.4f} mW, "
              f"as its report.json has")
    print(f"power_units: {counted(len(gates), 'clock gate')}, {len(gated)} of {register_count} registers behind one; "
          f"tables in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
