"""Clock-gate activity against the loads that need the clock, from testbench runs."""
import argparse
import collections
import json
import os
import re
import subprocess
import sys

import power_groups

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

# Solver banks whose inputs change every cycle. Each is needed in the cycles whose edge loads a
# value that a later step reads: its stage holds a slot at one of the listed steps. The stage is
# traced from the loop-control registers, never from the gate's own enable.
STEPS = range(10)


def forward_update(step, unit):
    return unit + 2 <= step <= 4


def backward_update(step, unit):
    return 6 <= step <= 8 - unit


def update_used(step, unit):
    return forward_update(step, unit) or backward_update(step, unit)


def link_used(step):
    return step not in (0, 5)


def solver_uses():
    """Stage and steps of each operand and stage bank gate, by its path inside the solver."""
    every = set(STEPS)
    uses = {
        "issue_banks[0].u_gate": ("round", {1, 2, 3}),
        "issue_banks[1].u_gate": ("round", {2, 3, 9}),
        "issue_banks[2].u_gate": ("round", {3, 9}),
        "u_issue_done_gate": ("round", {9}),
        "u_link_coefficient_gate": ("round", every - {4, 9}),
        "u_step_partial_gate": ("link", every),
        "u_scale_operand_gate": ("sum", every),
        "u_link.u_stage_gate": ("issue", {step for step in STEPS if link_used(step)}),
        "u_link.gated.u_product_gate": ("link", {step for step in STEPS if link_used(step)}),
        "u_scale.u_stage_gate": ("scale", every),
    }
    for unit in range(3):
        steps = {step for step in STEPS if update_used(step, unit)}
        uses["coefficient_banks[%d].u_gate" % unit] = ("round", {step for step in STEPS if step != 9 and update_used(step + 1, unit)})
        uses["updates[%d].u_update.u_stage_gate" % unit] = ("issue", steps)
        uses["updates[%d].u_update.gated.u_product_gate" % unit] = ("link", steps)
        # a request stage loads at the edge that sets its valid bit, so it is counted one edge late
        uses["request_stages[%d].u_gate" % unit] = ("request%d" % unit, None)
    return uses


SOLVER_USES = solver_uses()
SOLVER_UNIT = "u_solver"
# busy flag and step count of each loop stage, in the solver
START_HERE = "(|({0}.start_pending & {0}.ring))"
LOOP_STAGES = {
    "issue": (START_HERE + " || {0}.ahead_active", "(" + START_HERE + " ? 4'd0 : {0}.ahead_step)"),
    "link": ("{0}.link_active", "{0}.link_step"),
    "sum": ("{0}.sum_active", "{0}.sum_step"),
    "scale": ("{0}.scale_active", "{0}.scale_step"),
    "round": ("{0}.round_active", "{0}.round_step"),
}
for stage in range(3):
    LOOP_STAGES["request%d" % stage] = ("{0}.request_valid[%d]" % stage, None)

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


def use_label(use):
    stage, steps = use
    if stage.startswith("request"):
        return "request_valid[%s] after" % stage[-1]
    if steps == set(STEPS):
        return stage
    spans, first = [], None
    for step in sorted(steps) + [None]:
        if first is not None and step != last + 1:
            spans.append(str(first) if first == last else "%d-%d" % (first, last))
            first = None
        if first is None:
            first = step
        last = step
    return "%s %s" % (stage, ",".join(spans))


def use_expression(solver, use):
    stage, steps = use
    busy, step = (text.format(reference(solver)) if text else None for text in LOOP_STAGES[stage])
    if steps is None or steps == set(STEPS):
        return busy
    return "(%s) && (%s)" % (busy, " || ".join("%s == 4'd%d" % (step, value) for value in sorted(steps)))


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

    # registers and arrays of each stage unit, by the clock net at their clock pin
    lanes = sorted({name.split(".")[0] for name in netlist.nets if re.fullmatch(r"u_lane\d+\..*", name)})
    for lane in lanes:
        for unit in STAGE_UNITS:
            units["%s.%s" % (lane, unit)] = {}
    for name, cell in netlist.cells.items():
        if cell["type"] in FLOPS:
            owners = [(register_name(name), len(cell["connections"]["Q"]))]
        elif cell["type"] in MEMORY_WRITE:
            owners = memory_elements(netlist, cell["parameters"].get("MEMID", ""))
        else:
            continue
        unit = next((unit for unit in units if owners[0][0].startswith(unit + ".")), None)
        if unit is None:
            continue
        bank = units[unit].setdefault(netlist.root(cell["connections"]["CLK"][0]), {})
        for owner, width in owners:
            # a register may take several flop cells; an array has a write port per process
            bank[owner] = bank.get(owner, 0) + width if cell["type"] in FLOPS else width
    empty = [unit for unit, clocks in units.items() if not clocks]
    if len(lanes) < 2 or empty:
        raise CheckError("stage units without registers: %s (lanes %s)" % (" ".join(empty) or "none", " ".join(lanes)))

    # needed cycles of the solver's operand and stage banks from the loop's state
    for lane in lanes:
        solver = "%s.%s" % (lane, SOLVER_UNIT)
        for suffix, use in SOLVER_USES.items():
            gate = next((gate for gate in gates if gate["gate"] == "%s.%s" % (solver, suffix)), None)
            if gate is None:
                raise CheckError("solver gate %s.%s not found" % (solver, suffix))
            gate["use"] = use_expression(solver, use)
            gate["use_label"] = use_label(use)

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
    stage_clocks = [{"unit": unit, "net": bit, "clock": clock_name(bit, unit + "."),
                     "registers": sorted([name, width] for name, width in units[unit][bit].items())}
                    for unit in sorted(units) for bit in sorted(units[unit], key=str)]
    write_monitor(args.monitor, gates, stage_clocks, state[0], states, clock_name(sequencer_clock), domain_names)
    manifest = {
        "gates": [dict({key: gate[key] for key in ("gate", "unit", "bits", "macros", "captures")},
                       clock=domain_names[gate["domain_index"]], use=gate.get("use_label")) for gate in gates],
        "units": sorted(units),
        "stage_clocks": [{key: clock[key] for key in ("unit", "clock", "registers")} for clock in stage_clocks],
        "window": state[0],
    }
    json.dump(manifest, open(args.manifest, "w"), indent=1)
    print("check_gating: %d gates (%d needed from the solver's loop state), %d stage units on %d clocks, window from %s in %s" % (
        len(gates), sum(1 for gate in gates if "use" in gate), len(units), len(stage_clocks), state[0], "/".join(WINDOW_STATES)))


def write_monitor(path, gates, stage_clocks, state, states, sequencer_clock, domains):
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
            if "use" in gate:
                lines.append("    if (operating && (%s)) needed_cycles[%d]++;" % (gate["use"], index))
                continue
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

    # clocks of the stage units' registers against the BIST window
    names = [clock["unit"] for clock in stage_clocks]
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
    for index, clock in enumerate(stage_clocks):
        lines.append("  always @(posedge %s) clocked[%d] = 1'b1;" % (reference(clock["clock"]), index))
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
        "      foreach (ranges[index]) begin ranges[index] = \"\"; run_start[index] = -1; end",
        "    end",
        "    if (in_window) begin",
        "      foreach (clocked[index])",
        "        if (clocked[index]) begin",
        "          if (run_start[index] < 0) run_start[index] = window_cycles;",
        "          run_end[index] = window_cycles;",
        "        end else if (run_start[index] >= 0) begin",
        "          ranges[index] = {ranges[index], $sformatf(\"%0d-%0d,\", run_start[index], run_end[index])};",
        "          run_start[index] = -1;",
        "        end",
        "      window_cycles++;",
        "    end",
        "    if (!in_window && was_in_window) report_window();",
        "    was_in_window = in_window;",
        "    foreach (clocked[index]) clocked[index] = 1'b0;",
        "  end",
        "",
        "  function automatic void report_window();",
        "    foreach (ranges[index]) begin",
        "      if (run_start[index] >= 0)",
        "        ranges[index] = {ranges[index], $sformatf(\"%0d-%0d,\", run_start[index], run_end[index])};",
        "      run_start[index] = -1;",
        "    end",
        "    $display(\"GATING window %0d cycles %0d from_ns %0.1f\", window_count, window_cycles, window_start);",
    ]
    for index, unit in enumerate(names):
        lines.append("    $display(\"GATING clock %d %s window %%0d ranges %%s\", window_count, ranges[%d]);" % (index, unit, index))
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
        elif fields[1] == "clock" and len(fields) in (7, 8):
            spans = [tuple(int(value) for value in span.split("-")) for span in (fields[7] if len(fields) == 8 else "").split(",") if span]
            ranges[int(fields[5])][int(fields[2])] = spans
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
        lost = [index for index in range(len(manifest["stage_clocks"])) if index not in ranges[window]]
        if lost:
            problems.append("%s: window %d without %d of the stage units' clocks" % (path, window, len(lost)))
    return {"gates": gates, "windows": windows, "ranges": ranges, "cycles": ended[0] if ended else 0}, problems


def read_bist_list(path, manifest, problems):
    """Groups of stage-unit registers that keep their clock in the BIST window: name, reason and registers by unit."""
    groups, group = [], None
    for number, text in enumerate(open(path), start=1):
        line = text.rstrip()
        if not line or line.startswith("#"):
            continue
        if re.fullmatch(r"\[[^\]]+\]", line):
            group = {"name": line[1:-1], "reason": [], "patterns": [], "registers": collections.defaultdict(dict)}
            groups.append(group)
        elif group is None:
            problems.append("%s:%d: line outside a group: %s" % (path, number, line))
        elif text[0] in " \t":
            pattern = line.strip()
            if pattern.split(".")[0] not in STAGE_UNITS:
                problems.append("%s:%d: %s is in no stage unit" % (path, number, pattern))
            group["patterns"].append((number, pattern))
        else:
            group["reason"].append(line)

    # registers of both lanes by group
    owner = {}
    lanes = sorted({unit.split(".")[0] for unit in manifest["units"]})
    for clock in manifest["stage_clocks"]:
        for name, width in clock["registers"]:
            lane, local = name.split(".", 1)
            for group in groups:
                for number, pattern in group["patterns"]:
                    if local == pattern or local.startswith(pattern + "[") or (pattern.endswith("*") and local.startswith(pattern[:-1])):
                        if owner.setdefault(name, group["name"]) != group["name"]:
                            problems.append("%s:%d: %s is also in group %s" % (path, number, name, owner[name]))
                        group["registers"][clock["unit"]][name] = width
                        group.setdefault("found", set()).add((number, lane))
    for group in groups:
        group["reason"] = " ".join(group["reason"])
        if not group["reason"] or not group["patterns"]:
            problems.append("%s: group %s has no reason or no registers" % (path, group["name"]))
        for number, pattern in group["patterns"]:
            for lane in lanes:
                if (number, lane) not in group.get("found", ()):
                    problems.append("%s:%d: %s matches no register in %s" % (path, number, pattern, lane))
    return groups, owner


def register_power(args, problems):
    """Power in mW and flop count of each register in the sign-off table, under its RTL name and, for a
    flop of a wider register, under that name less the bit index."""
    try:
        cells = power_groups.read_cells(args.liberty)
        netlist = power_groups.Netlist(args.netlist, cells)
    except power_groups.InputError as error:
        problems.append(str(error))
        return None
    rows = power_groups.read_power(args.power, netlist, problems)
    if rows is None:
        return None
    power = collections.defaultdict(lambda: [0.0, 0])
    for name, values in rows.items():
        if cells[netlist.cell[name]][0] == "register":
            base = name.split("$")[0]
            for key in {base, re.sub(r"\[\d+\]$", "", base)}:
                power[key][0] += values[3]
                power[key][1] += 1
    return power


def group_power(power, registers):
    total, flops = 0.0, 0
    for name in registers:
        if name in power:
            total += power[name][0]
            flops += power[name][1]
    return total, flops


def plural(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def stage_units(args, manifest, runs, names, problems):
    """Each stage unit's registers clocked inside each BIST window, listed or not, with the listed groups' power."""
    groups, owner = read_bist_list(args.bist_list, manifest, problems)
    reasons = {group["name"]: group["reason"] for group in groups}
    power = register_power(args, problems) if args.power else None
    rows, blocks, failures = [], [], []
    clocked_groups = collections.defaultdict(dict)
    for run in names:
        windows = runs[run]["windows"]
        if run == "bist" and not windows:
            problems.append("bist: no BIST window seen")
        for window, length in sorted(windows.items()):
            # cycles inside the window's edges at which each register's clock rose, and the bits clocked
            inside = {}
            for index, clock in enumerate(manifest["stage_clocks"]):
                spans = runs[run]["ranges"][window].get(index, [])
                cycles = sum(max(0, min(last, length - 1 - EDGE_CYCLES) - max(first, EDGE_CYCLES) + 1) for first, last in spans)
                if cycles:
                    for name, width in clock["registers"]:
                        before = inside.get(name, (0, 0))
                        inside[name] = (max(cycles, before[0]), before[1] + width)
            for unit in manifest["units"]:
                listed, unlisted = collections.defaultdict(lambda: [0, 0, 0]), []
                for name, (inner, width) in sorted(inside.items()):
                    if not name.startswith(unit + "."):
                        continue
                    if name in owner:
                        entry = listed[owner[name]]
                        entry[0] += 1
                        entry[1] += width
                        entry[2] = max(entry[2], inner)
                    else:
                        unlisted.append((name, width, inner))
                verdict = "FAIL" if unlisted else "pass"
                rows.append([run, str(window), unit, str(length), str(sum(entry[1] for entry in listed.values())),
                             str(len(unlisted)), str(sum(width for _, width, _ in unlisted)), verdict])
                block = ["%s, %s window %d (%d cycles): %s, %d listed and %d unlisted registers clocked inside the edges" % (
                    unit, run, window, length, verdict, sum(entry[0] for entry in listed.values()), len(unlisted))]
                for group, (count, width, inner) in sorted(listed.items()):
                    block.append("  listed  %s: %s, %s, clocked in %d cycles (%s)" % (
                        group, plural(count, "register"), plural(width, "bit"), inner, reasons[group]))
                    clocked_groups[(unit, group)][(run, window)] = inner
                for name, width, inner in unlisted:
                    figure = "" if power is None else ", %.3f mW" % group_power(power, [name])[0]
                    block.append("  FAIL    %s: %s, clocked in %d cycles, not listed%s" % (name, plural(width, "bit"), inner, figure))
                    failures.append("FAIL stage unit %s in %s window %d: %s (%s) clocked in %d of %d cycles, not listed" % (
                        unit, run, window, name, plural(width, "bit"), inner, length))
                blocks.append("\n".join(block))

    # the listed groups, with their registers' power in the BIST run
    group_rows = []
    for group in groups:
        for unit in manifest["units"]:
            registers = group["registers"].get(unit)
            if not registers:
                continue
            cycles = clocked_groups.get((unit, group["name"]), {})
            text = ", ".join("%d" % cycles[key] for key in sorted(cycles)) or "0"
            if power is None:
                figure, flops = "-", "-"
            else:
                total, count = group_power(power, registers)
                if not count:
                    problems.append("%s: no flip-flop of group %s in %s" % (args.power, group["name"], unit))
                figure, flops = "%.3f" % total, str(count)
            group_rows.append([unit, group["name"], str(len(registers)), str(sum(registers.values())), flops, text, figure])
    tables = [format_table(["run", "window", "stage unit", "cycles", "listed bits", "unlisted", "unlisted bits", "verdict"], rows), "",
              format_table(["stage unit", "listed group", "registers", "bits", "flops", "cycles inside edges", "BIST mW"], group_rows), "",
              "\n".join("%s: %s" % (group["name"], group["reason"]) for group in groups), ""] + blocks
    return tables, failures


def needed_from(gate):
    if gate.get("use"):
        return gate["use"]
    return "/".join(kind for kind, present in (("changes", gate["bits"] > sum(capture[1] for capture in gate["captures"])),
                                                ("reads", gate["captures"]), ("accesses", gate["macros"])) if present)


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
            row = [gate["gate"], gate["unit"], bank_size(gate), needed_from(gate), run]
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
    header = ["gate", "unit", "bank", "needed from", "run", "open", "needed", "cycles", "ratio", "wasted", "share", "verdict"]
    if args.rule != "gates" and not (args.power and args.netlist and args.liberty):
        problems.append("the stage units' rule needs the BIST power table, its netlist and the Liberty files")

    unit_lines, unit_failures = stage_units(args, manifest, runs, names, problems)
    failures += unit_failures

    lines = [format_table(header, rows), ""] + unit_lines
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
    judge.add_argument("--bist-list", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "bist_clocked.txt"),
                       help="stage-unit registers that keep their clock in the BIST window, by group with a reason")
    judge.add_argument("--power", help="instances.tsv of the sign-off BIST power run")
    judge.add_argument("--netlist", help="the netlist of that run")
    judge.add_argument("--liberty", action="append", default=[], help="Liberty of the cells and macros")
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
