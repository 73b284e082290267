"""Clock-gate activity against the loads that need the clock, from testbench runs."""
import argparse
import collections
import json
import os
import re
import subprocess
import sys

# A gate fails when open > RATIO * needed + LEAD and the cycles open beyond the needed ones exceed
# WASTE_SHARE of its clock's operating cycles. Above the ratio alone it is a finding. The check's description gives the figures.
RATIO = 1.25
LEAD = 4
WASTE_SHARE = 0.10

# stage units of each lane, stopped from the sequencer's entry to the end of its exit
STAGE_UNITS = ("u_input", "u_ped", "u_nv", "u_solver", "u_xp")
WINDOW_STATES = ("ENTER", "RUN", "TAIL", "LEAVE")
# a unit's gate may lead or lag the window by a registered enable
EDGE_CYCLES = 2

GATE_CELL = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_IHPSG13_1P_"
FLOPS = ("$dff", "$aldff", "$adff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre")
MEMORY_WRITE = ("$memwr", "$memwr_v2")
TB_ROOT = "recon_tb.dut"
# Counts run only out of reset: the collars' gates open for their synchronous reset by design.
OPERATING = ("reset_n", "reset_sync_n", "hresetn")
RUNS = ("peak", "bist", "workload")


class CheckError(Exception):
    pass


# elaboration

def elaborate(args):
    os.makedirs(args.out, exist_ok=True)
    design = json.load(open(args.design))
    files = [os.path.join(args.rtl, os.path.relpath(name, "rtl")) for name in design["files"]]
    missing = [name for name in files + args.library if not os.path.exists(name)]
    if missing:
        raise CheckError("files not found: " + " ".join(missing))
    netlist = os.path.join(args.out, "elaborated.json")
    script = os.path.join(args.out, "elaborate.ys")
    with open(script, "w") as out:
        out.write("read_verilog -lib -DFUNCTIONAL %s\n" % " ".join(args.library))
        out.write("read_slang --top %s --ignore-assertions -DFUNCTIONAL %s\n" % (design["top"], " ".join(files)))
        out.write("proc\nflatten\nopt_clean\nwrite_json %s\n" % netlist)
    log = os.path.join(args.out, "elaborate.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError("elaboration of %s failed, see %s" % (args.rtl, log))
    return json.load(open(netlist))["modules"][design["top"]]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.memories = module.get("memories", {})
        self.nets = {name: net for name, net in module["netnames"].items() if not net.get("hide_name")}
        self.alias = {}
        for cell in self.cells.values():
            if cell["type"] == "$buf":
                for source, sink in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    self.alias[sink] = source
        self.names = collections.defaultdict(list)
        for name, net in self.nets.items():
            for bit in net["bits"]:
                self.names[self.root(bit)].append(name)
        self.macro_outputs = {}
        for name, cell in self.cells.items():
            if cell["type"].startswith(MACRO_PREFIX):
                for pin, bits in cell["connections"].items():
                    if cell.get("port_directions", {}).get(pin) == "output":
                        for bit in bits:
                            self.macro_outputs[self.root(bit)] = name
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            if cell["type"] == "$buf":
                continue
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin, "input") == "output":
                    continue
                for bit in bits:
                    self.sinks[self.root(bit)].append((name, pin))

    def root(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit


def register_name(cell_name):
    name = cell_name.split("$driver$", 1)[-1]
    if name.startswith("$"):
        raise CheckError("register cell %s has no name to sample" % cell_name)
    return name


def captured_macro(netlist, cell):
    """The macro whose data output a register takes whole, if any."""
    sources = {netlist.macro_outputs.get(netlist.root(bit)) for bit in cell["connections"]["D"]}
    return sources.pop() if len(sources) == 1 and None not in sources else None


def memory_elements(netlist, memory):
    """The words of a register array, each sampled as a register of its own."""
    name = memory.lstrip("\\")
    if memory not in netlist.memories and name not in netlist.memories:
        raise CheckError("memory %s not found" % memory)
    shape = netlist.memories.get(memory) or netlist.memories[name]
    offset = shape.get("start_offset", 0)
    return [("%s[%d]" % (name, offset + index), shape["width"]) for index in range(shape["size"])]


def gate_loads(netlist, gate, seen):
    """Registers, macro read registers and macros that the gate's output reaches, through further gates."""
    registers, captures, macros = [], [], []
    clock = netlist.root(netlist.cells[gate]["connections"]["GCLK"][0])
    for name, pin in netlist.sinks[clock]:
        cell = netlist.cells[name]
        kind = cell["type"]
        if kind in FLOPS and pin == "CLK":
            register = register_name(name)
            width = len(netlist.nets[register]["bits"]) if register in netlist.nets else len(cell["connections"]["Q"])
            macro = captured_macro(netlist, cell)
            if macro:
                captures.append((register, width, macro))
            elif (register, width) not in registers:
                registers.append((register, width))
        elif kind.startswith(MACRO_PREFIX) and pin in ("A_CLK", "A_BIST_CLK"):
            if name not in macros:
                macros.append(name)
        elif kind == GATE_CELL and pin == "CLK" and name not in seen:
            seen.add(name)
            more = gate_loads(netlist, name, seen)
            registers += more[0]
            captures += more[1]
            macros += [macro for macro in more[2] if macro not in macros]
        elif kind in MEMORY_WRITE and pin == "CLK":
            for element in memory_elements(netlist, cell["parameters"].get("MEMID", "")):
                if element not in registers:
                    registers.append(element)
        else:
            raise CheckError("gate %s drives pin %s of %s (%s), not a clock pin" % (gate, pin, name, kind))
    return registers, captures, macros


def clock_root(netlist, drivers, bit):
    """The clock ahead of any gates, whose operating edges a gate's waste is measured against."""
    seen = set()
    while bit in drivers and bit not in seen:
        seen.add(bit)
        bit = netlist.root(drivers[bit]["connections"]["CLK"][0])
    return bit


def reference(path):
    return "%s.%s" % (TB_ROOT, path)


def owning_unit(path):
    parts = path.split(".")
    return ".".join(parts[:2]) if re.fullmatch(r"u_lane\d+", parts[0]) and len(parts) > 2 else parts[0]


def window_states(rtl):
    text = open(os.path.join(rtl, "bist_sequencer.v")).read()
    values = {}
    for state in WINDOW_STATES:
        match = re.search(r"localparam\s+%s\s*=\s*\d+'d(\d+)\s*;" % state, text)
        if not match:
            raise CheckError("state %s not found in bist_sequencer.v" % state)
        values[state] = int(match.group(1))
    return values


def prepare(args):
    netlist = Netlist(elaborate(args))
    gates, units = [], {}
    gated_clocks = {netlist.root(cell["connections"]["GCLK"][0]): cell for cell in netlist.cells.values() if cell["type"] == GATE_CELL}

    for name in sorted(cell for cell, body in netlist.cells.items() if body["type"] == GATE_CELL):
        path = name.rsplit(".", 1)[0]
        registers, captures, macros = gate_loads(netlist, name, {name})
        if not registers and not captures and not macros:
            raise CheckError("gate %s clocks nothing" % path)
        source = netlist.root(netlist.cells[name]["connections"]["CLK"][0])
        gates.append({
            "gate": path,
            "unit": owning_unit(path),
            "source": source,
            "domain": clock_root(netlist, gated_clocks, source),
            "registers": registers,
            "captures": captures,
            "macros": [{"path": macro, "type": netlist.cells[macro]["type"]} for macro in macros],
            "bits": sum(register[1] for register in registers + captures),
        })
    if not gates:
        raise CheckError("no clock gates found")

    # clocks that reach each stage unit's registers and memories
    lanes = sorted({name.split(".")[0] for name in netlist.nets if re.fullmatch(r"u_lane\d+\..*", name)})
    for lane in lanes:
        for unit in STAGE_UNITS:
            units["%s.%s" % (lane, unit)] = set()
    for name, cell in netlist.cells.items():
        if cell["type"] in FLOPS:
            owner = register_name(name)
        elif cell["type"] in MEMORY_WRITE:
            owner = cell["parameters"].get("MEMID", "").lstrip("\\")
        else:
            continue
        for unit in units:
            if owner.startswith(unit + "."):
                units[unit].add(netlist.root(cell["connections"]["CLK"][0]))
    empty = [unit for unit, clocks in units.items() if not clocks]
    if len(lanes) < 2 or empty:
        raise CheckError("stage units without registers: %s (lanes %s)" % (" ".join(empty) or "none", " ".join(lanes)))

    # the sequencer's state register
    states = window_states(args.rtl)
    state = [register_name(name) for name, cell in netlist.cells.items()
             if cell["type"] in FLOPS and name.endswith(".state") and "bist_sequencer.v" in cell["attributes"].get("src", "")]
    if len(state) != 1:
        raise CheckError("BIST sequencer state register not found (%d candidates)" % len(state))
    driver = netlist.cells["$driver$" + state[0]]
    sequencer_clock = netlist.root(driver["connections"]["CLK"][0])

    def clock_name(bit, prefix=""):
        names = sorted(netlist.names[bit], key=lambda name: (not name.startswith(prefix), name.count("."), len(name)))
        if not names:
            raise CheckError("clock net %s has no name" % bit)
        return names[0]

    absent = [name for name in OPERATING if name not in netlist.nets]
    if absent:
        raise CheckError("reset nets not found: " + " ".join(absent))

    domains = sorted({gate["domain"] for gate in gates}, key=str)
    for gate in gates:
        gate["domain_index"] = domains.index(gate["domain"])
    domain_names = [clock_name(bit) for bit in domains]
    write_monitor(args.monitor, gates, units, state[0], states, clock_name(sequencer_clock), clock_name, domain_names)
    manifest = {
        "gates": [dict({key: gate[key] for key in ("gate", "unit", "bits", "macros", "captures")},
                       clock=domain_names[gate["domain_index"]]) for gate in gates],
        "units": sorted(units),
        "window": state[0],
    }
    json.dump(manifest, open(args.manifest, "w"), indent=1)
    print("check_gating: %d gates, %d stage units, window from %s in %s" % (
        len(gates), len(units), state[0], "/".join(WINDOW_STATES)))


def write_monitor(path, gates, units, state, states, sequencer_clock, clock_name, domains):
    count = len(gates)
    declarations = [
        "  wire operating = %s;" % " && ".join("%s === 1'b1" % reference(name) for name in OPERATING),
        "  longint open_cycles [%d];" % count,
        "  longint needed_cycles [%d];" % count,
        "  longint domain_cycles [%d];" % len(domains),
    ]
    lines = [""]

    # operating edges of each clock ahead of its gates
    for index, name in enumerate(domains):
        lines.append("  always @(posedge %s) if (operating) domain_cycles[%d]++;" % (reference(name), index))
    lines.append("")

    # open cycles, counted at the gated clock's rising edge
    for index, gate in enumerate(gates):
        lines.append("  always @(posedge %s.gated_clk) if (operating) open_cycles[%d]++;" % (reference(gate["gate"]), index))
    lines.append("")

    # needed cycles, sampled at the source clock's rising edge before the registers load
    by_source = collections.defaultdict(list)
    for index, gate in enumerate(gates):
        by_source[gate["source"]].append(index)
    for source, indices in sorted(by_source.items()):
        first = gates[indices[0]]
        lines.append("  always @(posedge %s.clk) begin" % reference(first["gate"]))
        for index in indices:
            gate = gates[index]
            terms = []
            if gate["registers"]:
                bank = ", ".join(reference(name) for name, _ in gate["registers"])
                width = sum(bits for _, bits in gate["registers"])
                declarations.append("  logic [%d:0] bank_%d;" % (width - 1, index))
                terms.append("{%s} !== bank_%d" % (bank, index))
            for macro in gate["macros"]:
                terms.append("%s.A_MEN === 1'b1 || %s.A_BIST_MEN === 1'b1" % (reference(macro["path"]), reference(macro["path"])))
            reads = sorted({capture[2] for capture in gate["captures"]})
            if reads:
                declarations.append("  bit read_%d;" % index)
                terms.append("read_%d" % index)
            lines.append("    if (operating && (%s)) needed_cycles[%d]++;" % (" || ".join("(%s)" % term for term in terms), index))
            if gate["registers"]:
                lines.append("    bank_%d = {%s};" % (index, bank))
            if reads:
                lines.append("    read_%d = %s;" % (index, " || ".join(
                    "(%s.A_MEN === 1'b1 && %s.A_REN === 1'b1) || (%s.A_BIST_MEN === 1'b1 && %s.A_BIST_REN === 1'b1)" % (
                        (reference(macro),) * 4) for macro in reads)))
        lines.append("  end")
        lines.append("")

    # stage units against the BIST window
    names = sorted(units)
    window = " || ".join("%s == %d" % (reference(state), states[name]) for name in WINDOW_STATES)
    clock_root = reference(sequencer_clock)
    lines += [
        "  bit in_window;",
        "  bit was_in_window;",
        "  int window_count;",
        "  int window_cycles;",
        "  realtime window_start;",
        "  longint cycles;",
        "  bit clocked [%d];" % len(names),
        "  int run_start [%d];" % len(names),
        "  int run_end [%d];" % len(names),
        "  string ranges [%d];" % len(names),
        "",
    ]
    for index, unit in enumerate(names):
        for bit in sorted(units[unit]):
            lines.append("  always @(posedge %s) clocked[%d] = 1'b1;" % (reference(clock_name(bit, unit + ".")), index))
    lines += [
        "",
        "  always @(posedge %s) begin" % clock_root,
        "    in_window = %s;" % window,
        "    cycles++;",
        "  end",
        "",
        "  // Edges are gathered over the high phase and booked at the falling edge, after every gated edge.",
        "  always @(negedge %s) begin" % clock_root,
        "    if (in_window && !was_in_window) begin",
        "      window_cycles = 0;",
        "      window_start = $realtime;",
        "      foreach (ranges[unit]) begin ranges[unit] = \"\"; run_start[unit] = -1; end",
        "    end",
        "    if (in_window) begin",
        "      foreach (clocked[unit])",
        "        if (clocked[unit]) begin",
        "          if (run_start[unit] < 0) run_start[unit] = window_cycles;",
        "          run_end[unit] = window_cycles;",
        "        end else if (run_start[unit] >= 0) begin",
        "          ranges[unit] = {ranges[unit], $sformatf(\"%0d-%0d,\", run_start[unit], run_end[unit])};",
        "          run_start[unit] = -1;",
        "        end",
        "      window_cycles++;",
        "    end",
        "    if (!in_window && was_in_window) report_window();",
        "    was_in_window = in_window;",
        "    foreach (clocked[unit]) clocked[unit] = 1'b0;",
        "  end",
        "",
        "  function automatic void report_window();",
        "    foreach (ranges[unit]) begin",
        "      if (run_start[unit] >= 0)",
        "        ranges[unit] = {ranges[unit], $sformatf(\"%0d-%0d,\", run_start[unit], run_end[unit])};",
        "      run_start[unit] = -1;",
        "    end",
        "    $display(\"GATING window %0d cycles %0d from_ns %0.1f\", window_count, window_cycles, window_start);",
    ]
    for index, unit in enumerate(names):
        lines.append("    $display(\"GATING unit %s window %%0d ranges %%s\", window_count, ranges[%d]);" % (unit, index))
    lines += ["    window_count++;", "  endfunction", "", "  final begin",
              "    if (in_window) report_window();"]
    for index, gate in enumerate(gates):
        lines.append("    $display(\"GATING gate %s open %%0d needed %%0d cycles %%0d\", open_cycles[%d], needed_cycles[%d], domain_cycles[%d]);" % (
            gate["gate"], index, index, gate["domain_index"]))
    lines += ["    $display(\"GATING end cycles %0d windows %0d\", cycles, window_count);", "  end", "", "endmodule", ""]
    header = ["// Generated by flow/check_gating.py from the elaborated RTL", "`timescale 1ns / 1ps", "module gating_monitor;", ""]
    with open(path, "w") as out:
        out.write("\n".join(header + declarations + lines))


# report

def read_run(path, manifest):
    """Gate counts and window ranges of one run's log, with the problems found in it."""
    problems = []
    if not os.path.exists(path):
        return None, ["%s: No such file" % path]
    text = open(path, errors="replace").read()
    gates, windows, ranges = {}, {}, collections.defaultdict(dict)
    ended = None
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] != "GATING":
            continue
        if fields[1] == "gate" and len(fields) == 9:
            gates[fields[2]] = (int(fields[4]), int(fields[6]), int(fields[8]))
        elif fields[1] == "window" and len(fields) == 7:
            windows[int(fields[2])] = int(fields[4])
        elif fields[1] == "unit" and len(fields) in (6, 7):
            spans = [tuple(int(value) for value in span.split("-")) for span in (fields[6] if len(fields) == 7 else "").split(",") if span]
            ranges[int(fields[4])][fields[2]] = spans
        elif fields[1] == "end":
            ended = int(fields[3]), int(fields[5])
        else:
            problems.append("%s: line not read: %s" % (path, line))
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"BENCH FAIL|%Error|Assertion failed|^Error", text, re.M):
        problems.append("%s: the testbench run did not pass" % path)
    if ended is None:
        problems.append("%s: no activity counts (the run ended early or the monitor was not built)" % path)
    missing = [gate["gate"] for gate in manifest["gates"] if gate["gate"] not in gates]
    if missing:
        problems.append("%s: %d gates without counts, first %s" % (path, len(missing), missing[0]))
    if ended and ended[1] != len(windows):
        problems.append("%s: %d windows counted, %d reported" % (path, ended[1], len(windows)))
    for window in windows:
        lost = [unit for unit in manifest["units"] if unit not in ranges[window]]
        if lost:
            problems.append("%s: window %d without %s" % (path, window, " ".join(lost)))
    return {"gates": gates, "windows": windows, "ranges": ranges, "cycles": ended[0] if ended else 0}, problems


def bank_size(gate):
    parts = []
    if gate["bits"]:
        parts.append("%d bits" % gate["bits"] + (" read" if gate["captures"] else ""))
    for macro in gate["macros"]:
        match = re.search(r"(\d+x\d+)", macro["type"])
        parts.append("macro " + (match.group(1) if match else macro["type"]))
    return ", ".join(parts)


def report(args):
    manifest = json.load(open(args.manifest))
    runs, problems = {}, []
    for item in args.run:
        name, _, path = item.partition("=")
        runs[name], found = read_run(path, manifest)
        problems += found
    for name in RUNS:
        if name not in runs:
            problems.append("run %s not given" % name)
    names = [name for name in RUNS if runs.get(name)]

    # gates, one row for each run
    rows, failures, findings = [], [], []
    for gate in manifest["gates"]:
        for run in names:
            row = [gate["gate"], gate["unit"], bank_size(gate), run]
            if gate["gate"] not in runs[run]["gates"]:
                rows.append(row + ["-"] * 6 + ["unread"])
                continue
            open_cycles, needed, cycles = runs[run]["gates"][gate["gate"]]
            ratio = "%.2f" % (open_cycles / needed) if needed else ("-" if not open_cycles else "inf")
            wasted = max(0, open_cycles - needed)
            share = wasted / cycles if cycles else (1.0 if wasted else 0.0)
            above_ratio = open_cycles > RATIO * needed + LEAD
            if above_ratio and share > WASTE_SHARE:
                verdict = "FAIL"
                failures.append("FAIL gate %s in %s: open %d cycles, needed %d, wasted %d of %d (%.1f%%), above %.2f x needed + %d and %.0f%% of the cycles" % (
                    gate["gate"], run, open_cycles, needed, wasted, cycles, 100 * share, RATIO, LEAD, 100 * WASTE_SHARE))
            elif above_ratio:
                verdict = "reload"
                findings.append("FINDING gate %s in %s: open %d cycles, needed %d (%s), wasted %d of %d (%.1f%%)" % (
                    gate["gate"], run, open_cycles, needed, ratio, wasted, cycles, 100 * share))
            else:
                verdict = "pass"
            rows.append(row + [str(open_cycles), str(needed), str(cycles), ratio, str(wasted), "%.1f%%" % (100 * share), verdict])
    header = ["gate", "unit", "bank", "run", "open", "needed", "cycles", "ratio", "wasted", "share", "verdict"]

    # stage units in the BIST window
    unit_rows = []
    for run in names:
        windows = runs[run]["windows"]
        if run == "bist" and not windows:
            problems.append("bist: no BIST window seen")
        for window, length in sorted(windows.items()):
            for unit in manifest["units"]:
                spans = runs[run]["ranges"][window].get(unit, [])
                clocked = sum(last - first + 1 for first, last in spans)
                inner = sum(max(0, min(last, length - 1 - EDGE_CYCLES) - max(first, EDGE_CYCLES) + 1) for first, last in spans)
                good = inner == 0
                unit_rows.append([run, str(window), unit, str(length), str(clocked), str(inner), "pass" if good else "FAIL"])
                if not good:
                    failures.append("FAIL stage unit %s in %s window %d: clocked in %d of %d cycles, %d inside the window's edges" % (
                        unit, run, window, clocked, length, inner))

    lines = [format_table(header, rows), "",
             format_table(["run", "window", "stage unit", "cycles", "clocked", "inside edges", "verdict"], unit_rows)]
    if args.table:
        with open(args.table, "w") as out:
            out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print()
    for run in names:
        print("check_gating %s: %d core clock cycles with reset, %d BIST windows" % (run, runs[run]["cycles"], len(runs[run]["windows"])))
    for line in problems:
        print("FAIL unread: " + line)
    for line in findings + failures:
        print(line)
    gate_failures = sum(1 for line in failures if line.startswith("FAIL gate"))
    unit_failures = len(failures) - gate_failures
    print("check_gating: %d gate-and-run results above %.2f x needed + %d but within %.0f%% wasted (findings, verdict reload)" % (
        len(findings), RATIO, LEAD, 100 * WASTE_SHARE))
    print("check_gating: %d gate failures, %d stage-unit failures, %d problems" % (gate_failures, unit_failures, len(problems)))
    judged = {"gates": gate_failures, "stage_units": unit_failures, "both": gate_failures + unit_failures}[args.rule]
    print("check_gating: judged on %s" % args.rule.replace("_", " "))
    return 1 if judged or problems else 0


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    text = ["  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip()]
    text.append("  ".join("-" * width for width in widths))
    for row in rows:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("prepare", help="elaborate the RTL and write the activity monitor")
    build.add_argument("--rtl", required=True)
    build.add_argument("--design", default="design.json")
    build.add_argument("--library", nargs="*", default=[], help="cell and macro models, read as black boxes")
    build.add_argument("--out", required=True)
    build.add_argument("--monitor", required=True)
    build.add_argument("--manifest", required=True)
    judge = commands.add_parser("report", help="judge the runs' counts")
    judge.add_argument("--manifest", required=True)
    judge.add_argument("--run", action="append", default=[], help="NAME=LOG")
    judge.add_argument("--table")
    judge.add_argument("--rule", choices=["gates", "stage_units", "both"], default="both",
                       help="the failures that decide the exit: the gates' bar, the stage units' BIST window, or both")
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
            return 0
        return report(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("check_gating FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
