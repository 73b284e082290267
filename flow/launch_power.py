"""Power of the transition test's launch and capture edges against the busiest cycle of the functional peak run."""
import argparse
import collections
import glob
import json
import os
import re
import sys

from power_groups import InputError, Netlist, clock_network, read_cells

PERIOD_NS = 7.299
MUX = "u_clock_mux.u_cell"
BINS = (0.25, 0.5, 0.75, 0.9, 1.0, 1.1, 1.25, 1.5, 2.0)
WORST_LISTED = 10
# failure lines printed, the rest counted
SHOWN = 20
# macro clock pins and the enables that their Liberty energies depend on, functional port first
MACRO_PORTS = (("A_CLK", "A_MEN", "A_WEN", "A_REN"), ("A_BIST_CLK", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"))


class Problem(Exception):
    pass


# the netlist's clock network by gate

def analyse(netlist_path, liberty):
    cells = read_cells(liberty)
    netlist = Netlist(netlist_path, cells)
    netlist.resolve()
    network, unloaded, _, _, _ = clock_network(netlist, cells)
    tree = network | unloaded
    kind = lambda name: cells[netlist.cell[name]][0]
    if MUX not in tree:
        raise Problem(f"{netlist_path}: the test clock multiplexer {MUX} is not on the clock network")

    # each instance's clock input, from the sinks of the clock nets
    inputs = {}
    clock_nets = set()
    for name in tree:
        clock_nets.update(netlist.outputs.get(name, ()))
    clock_nets.update(netlist.net(port) for port in ("clk", "hclk"))
    for net in clock_nets:
        for sink, pin in netlist.sinks.get(net, ()):
            pins = cells[netlist.cell[sink]][1]
            if sink in tree and (kind(sink) != "gate" or pins[pin].gate_clock):
                inputs.setdefault(sink, []).append(net)
            elif kind(sink) in ("register", "macro") and pins[pin].clock:
                inputs.setdefault(sink, []).append(net)

    owners, domains = {}, {}

    def owner_of(net):
        """The nearest gate above a clock net and the clock that feeds it."""
        driver = netlist.driver.get(net)
        if driver is None:
            return None, "hclk" if net == netlist.net("hclk") else "clk"
        if kind(driver) == "gate":
            return driver, domain_of(driver)
        return owner_and_domain(driver)

    def domain_of(name):
        return owner_and_domain(name)[1]

    def owner_and_domain(name):
        if name not in owners:
            if name == MUX:
                owners[name], domains[name] = None, "hclk"
            else:
                nets = inputs.get(name, [])
                if len(nets) != 1:
                    raise Problem(f"{name} has {len(nets)} clock inputs")
                owners[name], domains[name] = owner_of(nets[0])
        return owners[name], domains[name]

    sys.setrecursionlimit(10000)
    gates = sorted(name for name in tree if kind(name) == "gate")
    flops = sorted(name for name in netlist.cell if kind(name) == "register")
    macros = sorted(name for name in netlist.cell if kind(name) == "macro")
    tree_cells = sorted(name for name in tree if kind(name) != "gate")
    unclocked = [name for name in flops + macros if name not in inputs]
    if unclocked:
        raise Problem(f"{len(unclocked)} flops or macros without a clock from clk or hclk, such as {unclocked[0]}")
    for name in gates + tree_cells + flops:
        owner_and_domain(name)
    for name in macros:
        nets = set(inputs[name])
        if len(nets) != 1:
            raise Problem(f"macro {name} has {len(nets)} clock nets")
        owners[name], domains[name] = owner_of(nets.pop())

    # Q net of every flop and the pins on it
    q_pins = {}
    for name in flops:
        outputs = netlist.outputs.get(name, [])
        pins = [(name, "Q")] + [(sink, pin) for net in outputs for sink, pin in netlist.sinks.get(net, ())]
        q_pins[name] = pins
    nets_pins = {}
    for name in gates + tree_cells:
        for net in netlist.outputs.get(name, ()):
            pin = next(pin for pin, data in cells[netlist.cell[name]][1].items() if data.direction == "output")
            nets_pins.setdefault(net, [(name, pin)])
            nets_pins[net] += netlist.sinks.get(net, [])
    for port in ("clk", "hclk"):
        nets_pins.setdefault(netlist.net(port), []).extend(netlist.sinks.get(netlist.net(port), []))
    clock_pin_owner = {}
    for net, pins in nets_pins.items():
        driver = netlist.driver.get(net)
        if driver:
            clock_pin_owner[net] = (driver if kind(driver) == "gate" else owners[driver], domains[driver], None)
        else:
            port = "hclk" if net == netlist.net("hclk") else "clk"
            clock_pin_owner[net] = (None, port, port)

    return {
        "netlist": netlist_path,
        "gates": {name: {"parent": owners[name], "domain": domains[name]} for name in gates},
        "tree": {name: {"owner": owners[name], "domain": domains[name], "cell": netlist.cell[name]} for name in tree_cells},
        "flops": {name: {"owner": owners[name], "domain": domains[name]} for name in flops},
        "macros": {name: {"owner": owners[name], "cell": netlist.cell[name]} for name in macros},
        "clock_nets": [{"net": net, "owner": owner, "domain": domain, "port": port, "pins": nets_pins[net]}
                       for net, (owner, domain, port) in sorted(clock_pin_owner.items())],
        "q_pins": q_pins,
    }


# activities of the three energy sessions: every clock net toggling with all gates open, only the clock
# ahead of the gates toggling, and all gates open with every flop's output toggling once a cycle

def write_sessions(design, folder):
    clock = 2 / PERIOD_NS
    sessions = {name: open(os.path.join(folder, f"{name}.activity"), "w") for name in ("open", "closed", "data")}
    for entry in design["clock_nets"]:
        # hclk itself is held in test mode, where the multiplexer passes clk
        held = entry["port"] == "hclk"
        for instance, pin in entry["pins"]:
            for name, stream in sessions.items():
                running = not held and (name != "closed" or entry["owner"] is None)
                stream.write(f"{clock if running else 0:.6g} 0.5 {instance}/{pin}\n")
    for gate in design["gates"]:
        for name, stream in sessions.items():
            stream.write(f"0 {0 if name == 'closed' else 1} {gate}/GATE\n")
            stream.write(f"0 0 {gate}/SCE\n")
    for pins in design["q_pins"].values():
        for instance, pin in pins:
            sessions["data"].write(f"{1 / PERIOD_NS:.6g} 0.5 {instance}/{pin}\n")
    for stream in sessions.values():
        stream.close()


def read_table(path):
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Problem(f"{path}: {error.strerror}")
    with stream:
        if stream.readline().split("\t")[:3] != ["instance", "cell", "internal_w"]:
            raise Problem(f"{path}: not an instance power table")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows[fields[0]] = [float(value) for value in fields[2:6]]
            except (ValueError, IndexError):
                raise Problem(f"{path}:{number}: line not read: {line.strip()[:80]}")
    return rows


MACRO_CELL = re.compile(r"\bcell\s*\(\s*\"?(RM_\w+)\"?\s*\)")
INTERNAL = re.compile(r"internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*\"([^\"]*)\"\s*;"
                      r"\s*rise_power\s*\(\s*\"scalar\"\s*\)\s*\{\s*values\s*\(\s*([-\d.eE+]+)\s*\)\s*;?\s*\}"
                      r"\s*fall_power\s*\(\s*\"scalar\"\s*\)\s*\{\s*values\s*\(\s*([-\d.eE+]+)\s*\)\s*;?\s*\}", re.S)


def macro_energies(paths):
    """Energy in pJ of one rising and falling edge at each macro clock pin, by the state of its enables."""
    energies = {}
    for path in paths:
        try:
            text = open(path, errors="replace").read()
        except OSError as error:
            raise Problem(f"{path}: {error.strerror}")
        cell = MACRO_CELL.search(text)
        if not cell:
            continue
        if not re.search(r"internal_power\s*unit\s*:\s*\"1e-12 \* J/toggle", text):
            raise Problem(f"{path}: the internal power unit is not 1e-12 J per toggle")
        table = {}
        for port in MACRO_PORTS:
            pin = re.search(r"\bpin\s*\(\s*%s\s*\)\s*\{" % port[0], text)
            if not pin:
                raise Problem(f"{path}: no pin {port[0]}")
            end = re.search(r"\n\s*(?:bus|pin)\s*\(", text[pin.end():])
            body = text[pin.end():pin.end() + (end.start() if end else len(text))]
            states = {}
            for when, rise, fall in INTERNAL.findall(body):
                literals = {}
                for term in when.replace("(", " ").replace(")", " ").split("&"):
                    term = term.strip()
                    literals[term.lstrip("!").strip()] = 0 if term.startswith("!") else 1
                if set(literals) != set(port[1:]):
                    raise Problem(f"{path}: {port[0]} energy when {when} is not a state of {', '.join(port[1:])}")
                states["".join(str(literals[name]) for name in port[1:])] = float(rise) + float(fall)
            if len(states) != 8:
                raise Problem(f"{path}: {port[0]} has energies for {len(states)} of the 8 states of its enables")
            table[port[0]] = states
        energies[cell.group(1)] = table
    return energies


def energies(args):
    design = json.load(open(args.design))
    tables = {name: read_table(path) for name, path in (("open", args.open), ("closed", args.closed), ("data", args.data))}
    pj = lambda watts: watts * PERIOD_NS * 1e3
    missing = [name for name in list(design["tree"]) + list(design["gates"]) + list(design["flops"])
               if any(name not in table for table in tables.values())]
    if missing:
        raise Problem(f"{len(missing)} instances of the netlist have no power line, such as {missing[0]}")
    macros = macro_energies(args.liberty)
    absent = sorted({entry["cell"] for entry in design["macros"].values()} - set(macros))
    if absent:
        raise Problem(f"no Liberty energies for {', '.join(absent)}")
    clocked = set(design["tree"]) | set(design["gates"]) | set(design["flops"])
    other_open = sum(values[3] - values[2] for name, values in tables["open"].items() if name not in clocked)
    other_data = sum(values[3] - values[2] - tables["open"][name][3] + tables["open"][name][2]
                     for name, values in tables["data"].items() if name not in clocked and name in tables["open"])
    result = {
        "period_ns": PERIOD_NS,
        "tree": {name: pj(tables["open"][name][3] - tables["open"][name][2]) for name in design["tree"]},
        "gate_open": {name: pj(tables["open"][name][3] - tables["open"][name][2]) for name in design["gates"]},
        "gate_closed": {name: pj(tables["closed"][name][3] - tables["closed"][name][2]) for name in design["gates"]},
        "flop_clock": {name: pj(tables["open"][name][3] - tables["open"][name][2]) for name in design["flops"]},
        "flop_change": {name: pj(tables["data"][name][3] - tables["open"][name][3]) for name in design["flops"]},
        "macro": macros,
        "leakage_mw": sum(values[2] for values in tables["open"].values()) * 1e3,
        "other_open_mw": other_open * 1e3,
        "load_pins_mw": other_data * 1e3,
    }
    json.dump(result, open(args.out, "w"), indent=0)
    flops = len(result["flop_clock"])
    print(f"launch_power: energies of {len(result['tree'])} tree cells, {len(result['gate_open'])} gates "
          f"and {flops} flops; a flop's clock {sum(result['flop_clock'].values()) / flops:.4f} pJ and its output "
          f"{sum(result['flop_change'].values()) / flops:.4f} pJ on average; leakage {result['leakage_mw']:.4f} mW; "
          f"other cells {result['other_open_mw']:.4f} mW with the clock running, the flops' loads "
          f"{result['load_pins_mw']:.3f} mW with every output toggling")
    for cell, table in sorted(macros.items()):
        print(f"launch_power: {cell} access energy (MEN WEN REN) " + ", ".join(
            f"{state} {energy:.2f} pJ" for state, energy in sorted(table["A_CLK"].items()) if state[0] == "1"))


# gate-level monitor: per clock cycle the gates that opened, the macros clocked with their enables,
# and the flops whose output changed between known values

def escaped(name):
    return f"\\{name} "


def write_monitor(design, bench, path):
    gates, flops, macros = list(design["gates"]), list(design["flops"]), list(design["macros"])
    dut = "bench.dut"
    lines = [
        f"// Generated by flow/launch_power.py from {design['netlist']}",
        "`timescale 1ns / 1ps",
        "module power_top;",
        "",
        f"  {bench} bench ();",
        "",
        f"  wire [{len(flops) - 1}:0] q = {{",
    ]
    lines += [f"    {dut}.{escaped(name)}.Q{',' if index < len(flops) - 1 else ''}" for index, name in enumerate(flops)]
    lines += [
        "  };",
        f"  bit [{len(flops) - 1}:0] one, zero, last_one, last_zero, changed;",
        f"  bit [{len(gates) - 1}:0] opened;",
        f"  bit [7:0] clocked [{len(macros)}];",
        "  int hclk_edges;",
        "  int cycle;",
        "  int unknown;",
        "  bit capture;",
        "  string vcd;",
        "  string cycles;",
        "  int dump [$];",
        "  bit dump_started;",
        "  bit dumping;",
        "  bit dump_test;",
        "  int start;",
        "",
        "  // +power_cycles lists the cycles dumped, and +power_test dumps every cycle that starts with scan_en low.",
        "  initial begin",
        "    dump_test = $test$plusargs(\"power_test\");",
        "    if ($value$plusargs(\"power_vcd=%s\", vcd) &&",
        "        (dump_test || $value$plusargs(\"power_cycles=%s\", cycles))) begin",
        "      start = 0;",
        "      for (int position = 0; position <= cycles.len(); position++)",
        "        if (position == cycles.len() || cycles[position] == \",\") begin",
        "          dump.push_back(cycles.substr(start, position - 1).atoi());",
        "          start = position + 1;",
        "        end",
        "      $dumpfile(vcd);",
        "    end",
        "  end",
        "",
        "  // gates open in the cycle",
    ]
    lines += [f"  always @(posedge {dut}.{escaped(name)}.GCLK) opened[{index}] = 1'b1;" for index, name in enumerate(gates)]
    lines += ["", "  // macros clocked, with their enables at the edge"]
    for index, name in enumerate(macros):
        pins = [f"{dut}.{escaped(name)}.{pin} === 1'b1" for pin in ("A_BIST_EN",) + MACRO_PORTS[0][1:] + MACRO_PORTS[1][1:]]
        lines.append(f"  always @(posedge {dut}.{escaped(name)}.A_CLK) clocked[{index}] = {{1'b1, {', '.join(pins)}}};")
    report = ('$display("POWER %0d %0t %0d %0d %h %s %h %0d", cycle, $realtime, '
              f"{dut}.rst_n === 1'b1 && {dut}.hresetn === 1'b1, hclk_edges, opened, macro_text(), changed, unknown);")
    lines += [
        "",
        f"  always @(posedge {dut}.{escaped(MUX)}.X) hclk_edges++;",
        f"  always @(posedge {dut}.clk) capture = {dut}.scan_en === 1'b0;",
        "",
        "  // A cycle runs from one falling edge of clk to the next, so it holds one rising edge.",
        f"  always @(negedge {dut}.clk) begin",
        "    one = q;",
        "    zero = ~q;",
        "    changed = (one & last_zero) | (zero & last_one);",
        "    unknown = $countones(~(one | zero));",
        f"    if ({'capture' if bench == 'pattern_tb' else '1'}) {report}",
        "    last_one = one;",
        "    last_zero = zero;",
        "    opened = '0;",
        "    foreach (clocked[index]) clocked[index] = '0;",
        "    hclk_edges = 0;",
        "    capture = 0;",
        "    cycle++;",
        "",
        "    // The dump starts and stops 1 ns after the falling edge, once the edge's own changes are in.",
        "    #1;",
        "    if (dumping) begin",
        "      $dumpoff;",
        "      $display(\"POWER VCD %0d to %0t\", cycle - 1, $realtime);",
        "      dumping = 0;",
        "    end",
        f"    if (vcd != \"\" && (dump_test ? {dut}.scan_en === 1'b0 : dump.size() && dump[0] == cycle)) begin",
        "      if (!dump_test) void'(dump.pop_front());",
        "      if (dump_started) $dumpon;",
        "      else $dumpvars(0, bench.dut);",
        "      $display(\"POWER VCD %0d from %0t\", cycle, $realtime);",
        "      dump_started = 1;",
        "      dumping = 1;",
        "    end",
        "  end",
        "",
        "  function automatic string macro_text();",
        "    string text = \"\";",
        "    foreach (clocked[index]) text = {text, $sformatf(\"%02h\", clocked[index])};",
        "    return text;",
        "  endfunction",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


# energy of one clock cycle

class Model:
    def __init__(self, design, energy):
        nested = [gate for gate, entry in design["gates"].items() if entry["parent"]]
        if nested:
            raise Problem(f"{len(nested)} clock gates sit behind another gate, such as {nested[0]}, "
                          "which the estimate does not take")
        self.design, self.energy = design, energy
        self.gates = list(design["gates"])
        self.flops = list(design["flops"])
        self.macros = list(design["macros"])
        self.always = collections.Counter()
        self.free_flops = collections.defaultdict(list)
        self.bank = collections.Counter()
        self.bank_flops = collections.defaultdict(list)
        for name, entry in design["tree"].items():
            if entry["owner"] is None:
                self.always[entry["domain"]] += energy["tree"][name]
            else:
                self.bank[entry["owner"]] += energy["tree"][name]
        for name, entry in design["flops"].items():
            if entry["owner"] is None:
                self.always[entry["domain"]] += energy["flop_clock"][name]
                self.free_flops[entry["domain"]].append(name)
            else:
                self.bank[entry["owner"]] += energy["flop_clock"][name]
                self.bank_flops[entry["owner"]].append(name)
        self.change_sum = {owner: sum(energy["flop_change"][name] for name in names)
                           for owner, names in list(self.bank_flops.items()) + list(self.free_flops.items())}
        self.leakage_pj = energy["leakage_mw"] * PERIOD_NS
        # the largest access energy of each macro, for an edge that gives only the enable
        self.access = {}
        for name, entry in design["macros"].items():
            table = energy["macro"][entry["cell"]]
            self.access[name] = max(energy for port in MACRO_PORTS for state, energy in table[port[0]].items() if state[0] == "1")

    def cycle(self, opened, domains, changed=None, count=None, macros=None):
        """Energy in pJ of one cycle by part. opened holds the gates whose clock rose, domains the
        clocks whose root rose. changed names the flops that changed, or count gives their number,
        taken at the mean output energy of the flops clocked. macros maps each macro clocked to the
        port that A_BIST_EN selects (0 or 1) and the state of that port's enables, or is a set of the
        macros taken at their largest access energy. A macro makes one access at either port, so the
        other port's energy is left out, although its Liberty model charges both clock pins."""
        parts = collections.Counter()
        clocked = list(domains)
        for domain in domains:
            parts["clock ahead of the gates and free flops"] += self.always[domain]
        for gate, entry in self.design["gates"].items():
            if entry["domain"] not in domains:
                continue
            if gate in opened:
                parts["open gates and their banks"] += self.energy["gate_open"][gate] + self.bank[gate]
                clocked.append(gate)
            else:
                parts["closed gates"] += self.energy["gate_closed"][gate]
        if changed is not None:
            parts["flops that change"] += sum(self.energy["flop_change"][name] for name in changed)
        elif count:
            flops = sum(len(self.bank_flops.get(owner) or self.free_flops.get(owner) or ()) for owner in clocked)
            total = sum(self.change_sum.get(owner, 0.0) for owner in clocked)
            parts["flops that change"] += min(count, flops) * total / flops if flops else 0.0
        if isinstance(macros, dict):
            for name, (port, state) in macros.items():
                table = self.energy["macro"][self.design["macros"][name]["cell"]]
                parts["macro accesses"] += table[MACRO_PORTS[port][0]][state]
        elif macros:
            parts["macro accesses"] += sum(self.access[name] for name in macros)
        parts["leakage"] += self.leakage_pj
        return parts


def milliwatts(parts):
    return sum(parts.values()) / PERIOD_NS


# the functional peak run, cycle by cycle

FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$")
CYCLE = re.compile(r"^POWER (\d+) (\d+) ([01]) (\d+) ([0-9a-f]+) ([0-9a-f]+) ([0-9a-f]+) (\d+)$")
DUMP = re.compile(r"^POWER VCD (\d+) (from|to) (\d+)$")


def digit_tables(values):
    """Sums of values by hex digit, most significant digit first, for a vector whose bit i has values[i]."""
    digits = (len(values) + 3) // 4
    tables = []
    for position in range(digits):
        low = 4 * (digits - 1 - position)
        tables.append([sum(values[low + bit] for bit in range(4) if digit >> bit & 1 and low + bit < len(values))
                       for digit in range(16)])
    return tables


def bits_set(text, size):
    value = int(text, 16)
    return [index for index in range(size) if value >> index & 1]


def read_cycles(path, model, first_cycle=0):
    """Cycles of a monitored run with their parts, the bench figures and the dump windows."""
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        raise Problem(f"{path}: {error.strerror}")
    change = digit_tables([model.energy["flop_change"][name] for name in model.flops])
    width = (len(model.flops) + 3) // 4
    cycles, figures, dumps, unread = [], {}, collections.defaultdict(dict), 0
    passed = False
    with stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("POWER VCD"):
                match = DUMP.match(line)
                if not match:
                    unread += 1
                    continue
                dumps[int(match.group(1))][match.group(2)] = int(match.group(3))
                continue
            if line.startswith("POWER"):
                match = CYCLE.match(line)
                if not match or len(match.group(7)) != width or len(match.group(6)) != 2 * len(model.macros):
                    unread += 1
                    continue
                cycle, time, operating, hclk, gates, macros, changed, unknown = match.groups()
                if operating != "1" or int(cycle) < first_cycle:
                    continue
                opened = {model.gates[index] for index in bits_set(gates, len(model.gates))}
                states = {}
                # each macro clocked: the port that A_BIST_EN selects and the state of its enables
                for index, name in enumerate(model.macros):
                    code = int(macros[2 * index:2 * index + 2], 16)
                    if code & 0x80:
                        bist = code >> 6 & 1
                        states[name] = (bist, format(code >> 3 * (1 - bist) & 7, "03b"))
                domains = {"clk"} | ({"hclk"} if int(hclk) else set())
                parts = model.cycle(opened, domains, changed=(), macros=states)
                parts["flops that change"] = sum(change[position][int(digit, 16)] for position, digit in enumerate(changed)
                                                 if digit != "0")
                flips = sum(bin(int(digit, 16)).count("1") for digit in changed)
                cycles.append({"cycle": int(cycle), "time_ps": int(time), "parts": parts, "gates": len(opened),
                               "flops": flips, "macros": sorted(states), "states": states, "unknown": int(unknown),
                               "hclk": int(hclk)})
                continue
            figure = FIGURE.match(line)
            if figure:
                figures[figure.group(1)] = float(figure.group(2))
            if line.strip() == "BENCH PASS" or line.startswith("PATTERNS PASS"):
                passed = True
    if unread:
        raise Problem(f"{path}: {unread} monitor lines not read")
    return cycles, figures, dumps, passed


def functional(args):
    design, energy = json.load(open(args.design)), json.load(open(args.energies))
    model = Model(design, energy)
    cycles, figures, _, passed = read_cycles(args.log, model)
    if not cycles:
        raise Problem(f"{args.log}: no cycle out of reset")
    if not passed and not args.cut:
        raise Problem(f"{args.log}: the bench run did not pass")
    for cycle in cycles:
        cycle["mw"] = milliwatts(cycle["parts"])
    ranked = sorted(cycles, key=lambda cycle: -cycle["mw"])
    busiest = ranked[0]
    window = (figures.get("saturated_from_ns"), figures.get("saturated_to_ns"))
    inside = [cycle for cycle in cycles if window[0] is not None and window[0] * 1e3 <= cycle["time_ps"] <= window[1] * 1e3]
    summary = {
        "log": args.log,
        "cycles": len(cycles),
        "window_ns": window,
        "mean_mw": sum(cycle["mw"] for cycle in cycles) / len(cycles),
        "window_mean_mw": sum(cycle["mw"] for cycle in inside) / len(inside) if inside else None,
        "busiest": {key: busiest[key] for key in ("cycle", "time_ps", "mw", "gates", "flops", "macros", "hclk")},
        "busiest_parts_mw": {key: value / PERIOD_NS for key, value in busiest["parts"].items()},
        "top": [{key: cycle[key] for key in ("cycle", "time_ps", "mw", "gates", "flops", "macros")}
                for cycle in ranked[:args.top]],
        # cycles for the power tool: the two busiest, then spread over the ranks down to the middle
        "calibration": sorted({ranked[index]["cycle"] for index in
                               [0, 1] + [round(step * (len(ranked) // 2) / max(1, args.calibrate - 2))
                                         for step in range(1, args.calibrate - 1)] if index < len(ranked)}),
    }
    json.dump(summary, open(args.out, "w"), indent=1)
    with open(os.path.splitext(args.out)[0] + ".cycles", "w") as out:
        out.write(",".join(str(cycle) for cycle in summary["calibration"]) + "\n")
    with open(args.table, "w") as out:
        out.write("cycle time_ns mW gates flops macros\n")
        for cycle in cycles:
            out.write(f"{cycle['cycle']} {cycle['time_ps'] / 1e3:.3f} {cycle['mw']:.3f} {cycle['gates']} {cycle['flops']} "
                      f"{len(cycle['macros'])}\n")
    print(f"launch_power: {len(cycles)} cycles out of reset in {args.log}, mean {summary['mean_mw']:.2f} mW"
          + (f", {summary['window_mean_mw']:.2f} mW over the sign-off window ({len(inside)} cycles)" if inside else ""))
    print(f"launch_power: busiest cycle {busiest['cycle']} at {busiest['time_ps'] / 1e3:.3f} ns, {busiest['mw']:.2f} mW: "
          f"{busiest['gates']} gates open, {busiest['flops']} flops change, {len(busiest['macros'])} macros clocked"
          + ("" if window[0] is None else f", {'inside' if busiest in inside else 'outside'} the sign-off window"))
    for key, value in sorted(summary["busiest_parts_mw"].items()):
        print(f"launch_power:   {key:<42} {value:8.3f} mW")


# dump windows, each cut into a VCD of its own that starts with every value at the window's start

def split_vcd(path, windows, folder):
    """windows maps a name to (from, to) in the dump's time unit. Changes at the start time belong
    to the window before."""
    header, values, written = [], {}, {}
    order = sorted(windows.items(), key=lambda item: item[1][0])
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        raise Problem(f"{path}: {error.strerror}")
    current, block, time = None, None, 0
    with stream:
        for line in stream:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            raise Problem(f"{path}: no $enddefinitions")
        # A window may start at the time another ends, and then opens at the next time stamp with the
        # values that the dump held at its start.
        before = None
        for line in stream:
            if line.startswith("#"):
                before, time = time, int(line[1:])
                if current and time > current[2]:
                    if current[4] != current[2]:
                        current[0].write(f"#{current[2] - current[1]}\n")
                    current[0].close()
                    current = None
                while order and current is None and time >= order[0][1][0]:
                    name, (start, end) = order.pop(0)
                    if time > start and before != start:
                        raise Problem(f"{path}: no dump at the start of window {name} ({start})")
                    out = open(os.path.join(folder, f"{name}.vcd"), "w")
                    out.writelines(header)
                    current = [out, start, end, True, start]
                    written[name] = out.name
                if current and time > current[1]:
                    if current[3]:
                        current[0].write("#0\n$dumpvars\n" + "".join(f"{value} {key}\n" if value[0] in "br" else f"{value}{key}\n"
                                                                   for key, value in values.items()) + "$end\n")
                        current[3] = False
                    current[0].write(f"#{time - current[1]}\n")
                    current[4] = time
                continue
            if line.startswith("$dumpoff"):
                block = "off"
                continue
            if line.startswith("$dumpvars") or line.startswith("$dumpon"):
                block = "on"
                continue
            if line.startswith("$end"):
                block = None
                continue
            if block == "off" or not line.strip():
                continue
            if line[0] in "br":
                value, key = line.split()
            else:
                value, key = line[0], line[1:].strip()
            values[key] = value
            if current and not current[3] and block is None:
                current[0].write(line)
    if current:
        if current[4] != current[2]:
            current[0].write(f"#{current[2] - current[1]}\n")
        current[0].close()
    missing = [name for name in windows if name not in written]
    if missing:
        raise Problem(f"{path}: the dump holds no window {', '.join(missing)}")
    return written


# the power tool on each dumped window against the estimate of the same cycle

GROUPS = ("clock network", "flops", "logic", "macros")
ESTIMATE_GROUP = {"clock ahead of the gates and free flops": "clock and flops", "closed gates": "clock and flops",
                  "open gates and their banks": "clock and flops", "flops that change": "flops that change",
                  "macro accesses": "macros", "leakage": "leakage"}


def tool_groups(table, design):
    groups = collections.Counter()
    for name, values in table.items():
        if name in design["tree"] or name in design["gates"]:
            group = "clock network"
        elif name in design["flops"]:
            group = "flops"
        elif name in design["macros"]:
            group = "macros"
        else:
            group = "logic"
        groups[group] += values[3] * 1e3
    return groups


def windows(args):
    """Cuts the dumped cycles into VCDs of their own: the listed cycles, or every monitored cycle that
    was dumped."""
    cycles, monitored = [], set()
    for item in args.cycles or []:
        cycles += [int(value) for value in item.split(",") if value]
    dumps = collections.defaultdict(dict)
    try:
        for line in open(args.log, errors="replace"):
            match = DUMP.match(line.strip())
            if match:
                dumps[int(match.group(1))][match.group(2)] = int(match.group(3))
            elif CYCLE.match(line.strip()):
                monitored.add(int(line.split()[1]))
    except OSError as error:
        raise Problem(f"{args.log}: {error.strerror}")
    if not cycles:
        cycles = sorted(monitored & set(dumps))
    chosen = {f"cycle_{cycle}": (dumps[cycle]["from"], dumps[cycle]["to"]) for cycle in cycles
              if "from" in dumps.get(cycle, {}) and "to" in dumps[cycle]}
    missing = [cycle for cycle in cycles if f"cycle_{cycle}" not in chosen]
    if missing or not chosen:
        raise Problem(f"{args.log}: no dump window for cycles {', '.join(map(str, missing)) or 'monitored'}")
    written = split_vcd(args.vcd, chosen, args.folder)
    for name, (start, end) in chosen.items():
        with open(os.path.join(args.folder, f"{name}.period"), "w") as out:
            out.write(f"{(end - start) / 1e3:.3f}\n")
    print(f"launch_power: {len(written)} windows cut from {args.vcd}: {', '.join(sorted(written))}")


def worst(args):
    design, energy = json.load(open(args.design)), json.load(open(args.energies))
    model = Model(design, energy)
    edges, patterns, problems = read_activity(args.activity, model)
    if problems:
        raise Problem("; ".join(problems[:3]))
    power = collections.Counter()
    for (pattern, _), (opened, listed, count) in edges.items():
        power[pattern] = max(power[pattern], milliwatts(model.cycle(opened, {"clk", "hclk"}, count=count, macros=listed)))
    print(" ".join(str(pattern) for pattern, _ in power.most_common(args.count)))


def calibrate(args):
    design, energy = json.load(open(args.design)), json.load(open(args.energies))
    model = Model(design, energy)
    rows, ratios = [], {}
    activity = {}
    if args.activity:
        edges, _, problems = read_activity(args.activity, model)
        if problems:
            raise Problem("; ".join(problems[:3]))
        activity = {key: milliwatts(model.cycle(opened, {"clk", "hclk"}, count=count, macros=listed))
                    for key, (opened, listed, count) in edges.items()}
    for item in args.run:
        kind, _, folder = item.partition("=")
        log = os.path.join(folder, "dump.log")
        cycles, _, dumps, _ = read_cycles(log, model)
        by_cycle = {cycle["cycle"]: cycle for cycle in cycles}
        tables = sorted(glob.glob(os.path.join(folder, "windows", "*.tsv")))
        if not tables:
            raise Problem(f"{folder}: no power tables of dumped cycles")
        # the test bench's monitored cycles of one pattern are its launch and then its capture
        edges = {cycle["cycle"]: EDGES[index] if len(cycles) == 2 else "capture" for index, cycle in enumerate(cycles)}
        for path in tables:
            number = int(re.search(r"(\d+)\.tsv$", path).group(1))
            if number not in by_cycle:
                raise Problem(f"{log}: no monitored cycle {number} for {path}")
            cycle = by_cycle[number]
            estimate = milliwatts(cycle["parts"])
            if "from" not in dumps.get(number, {}) or "to" not in dumps[number]:
                raise Problem(f"{log}: no dump window for cycle {number}")
            # A window longer than a clock period (the launch edge after the slow shift) is taken as its
            # energy over one period.
            stretch = (dumps[number]["to"] - dumps[number]["from"]) / (PERIOD_NS * 1e3)
            groups = tool_groups(read_table(path), design)
            for group in groups:
                groups[group] *= stretch
            tool = sum(groups.values())
            parts = collections.Counter()
            for key, value in cycle["parts"].items():
                parts[ESTIMATE_GROUP[key]] += value / PERIOD_NS
            name = os.path.basename(folder.rstrip("/"))
            label = name + (f" {edges[number]}" if kind == "test" else "")
            pattern = re.fullmatch(r"p(\d+)", name)
            generator = activity.get((int(pattern.group(1)), edges[number])) if pattern and kind == "test" else None
            ratios.setdefault(kind, []).append(tool / estimate)
            rows.append({"kind": kind, "label": label, "cycle": number, "estimate_mw": estimate, "tool_mw": tool,
                         "ratio": tool / estimate, "estimate": dict(parts), "tool": dict(groups), "gates": cycle["gates"],
                         "flops": cycle["flops"], "macros": len(cycle["macros"]), "activity_mw": generator})
    summary = {kind: {"mean": sum(values) / len(values), "low": min(values), "high": max(values), "count": len(values)}
               for kind, values in ratios.items()}
    header = ["Cycle", "Run", "Gates", "Flops", "Macros", "Estimate", "Tool", "Ratio", "Clock and flops", "Changes",
              "Macros est.", "Tool clock", "Tool flops", "Tool logic", "Tool macros", "From activity"]
    table = []
    for row in rows:
        estimate, tool = row["estimate"], row["tool"]
        table.append([str(row["cycle"]), row["label"], str(row["gates"]), str(row["flops"]), str(row["macros"]),
                      f"{row['estimate_mw']:.2f}", f"{row['tool_mw']:.2f}", f"{row['ratio']:.3f}",
                      f"{estimate.get('clock and flops', 0):.2f}", f"{estimate.get('flops that change', 0):.2f}",
                      f"{estimate.get('macros', 0):.2f}", f"{tool['clock network']:.2f}", f"{tool['flops']:.2f}",
                      f"{tool['logic']:.2f}", f"{tool['macros']:.2f}",
                      "-" if row["activity_mw"] is None else f"{row['activity_mw']:.2f}"])
    print("\n".join(rst_table(header, table)))
    for kind, figures in summary.items():
        print(f"launch_power: {kind} cycles, the power tool over the estimate {figures['mean']:.3f} "
              f"({figures['low']:.3f} to {figures['high']:.3f}, {figures['count']} cycles)")
    missing = [kind for kind in ("functional", "test") if kind not in summary]
    if missing:
        raise Problem(f"no calibrated {' or '.join(missing)} cycles")
    json.dump({"rows": rows, "ratios": summary}, open(args.out, "w"), indent=1)


# the generator's activity of every transition pattern

EDGES = ("launch", "capture")
ACTIVITY_HEADER = "recon-transition-activity"


def read_activity(path, model):
    """Open gates, macros and changed flop count of each pattern's two edges, or the problems found."""
    problems, edges, free = [], {}, None
    gates, macros = set(model.gates), set(model.macros)
    header, ended = False, False
    try:
        stream = open(path)
    except OSError as error:
        return None, None, [f"{path}: {error.strerror}"]
    with stream:
        for number, text in enumerate(stream, start=1):
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if not header:
                header = True
                if words != [ACTIVITY_HEADER, "1"]:
                    problems.append(f"{where}: not a transition activity file of version 1: {text.strip()[:60]}")
                continue
            if ended:
                problems.append(f"{where}: line after the end: {text.strip()[:60]}")
                continue
            if words == ["end"]:
                ended = True
                continue
            if words[0] == "free" and len(words) == 2 and words[1].isdigit() and free is None:
                free = int(words[1])
                continue
            if len(words) != 9 or words[0] != "edge" or not words[1].isdigit() or words[2] not in EDGES \
                    or words[3] != "gates" or words[5] != "macros" or words[7] != "changed" or not words[8].isdigit():
                problems.append(f"{where}: line not read: {text.strip()[:80]}")
                continue
            key = (int(words[1]), words[2])
            opened = set() if words[4] == "-" else set(words[4].split(","))
            listed = set() if words[6] == "-" else set(words[6].split(","))
            strangers = sorted(opened - gates) + sorted(listed - macros)
            if strangers:
                problems.append(f"{where}: {strangers[0]} is no clock gate or macro of the netlist"
                                + (f" ({len(strangers)} names)" if len(strangers) > 1 else ""))
                continue
            if key in edges:
                problems.append(f"{where}: pattern {key[0]} has a second {key[1]} edge")
                continue
            edges[key] = (opened, listed, int(words[8]))
    if header and not ended:
        problems.append(f"{path}: the file ends without its end line")
    free_flops = sum(len(names) for names in model.free_flops.values())
    if free is None:
        problems.append(f"{path}: no free line")
    elif free != free_flops:
        problems.append(f"{path}: {free} flops on no clock gate, the netlist has {free_flops}")
    patterns = sorted({pattern for pattern, _ in edges})
    for pattern in patterns:
        for edge in EDGES:
            if (pattern, edge) not in edges:
                problems.append(f"{path}: pattern {pattern} has no {edge} edge")
    if not edges and not problems:
        problems.append(f"{path}: no edges")
    return edges, patterns, problems


def read_drop(path):
    """Worst static drop in mV of our drop script's log for one edge's power, and whether both rails
    pass. Its current-density lines are not judged: their limits hold for the average current, and a
    test edge comes once a pattern."""
    try:
        text = open(path).read()
    except OSError as error:
        return None, f"{path}: {error.strerror}"
    rails = re.findall(r"^check_grid (ok  |FAIL) \S+ (VDD|VSS) drop: ([\d.]+) mV at", text, re.M)
    if sorted(rail for _, rail, _ in rails) != ["VDD", "VSS"]:
        return None, f"{path}: not a finished drop check of both rails"
    return (max(float(value) for _, _, value in rails), all(verdict == "ok  " for verdict, _, _ in rails)), None


def bin_label(index):
    if index == 0:
        return f"below {BINS[0]}"
    if index == len(BINS):
        return f"{BINS[-1]} and above"
    return f"{BINS[index - 1]} to {BINS[index]}"


def check(args):
    design, energy = json.load(open(args.design)), json.load(open(args.energies))
    model = Model(design, energy)
    functional = json.load(open(args.functional))
    bar = functional["busiest"]["mw"]
    edges, patterns, problems = read_activity(args.activity, model)
    drops, envelope = {}, None
    for item in args.drop:
        key, _, path = item.partition("=")
        pattern, _, edge = key.partition(":")
        if pattern == "envelope":
            envelope = path
        else:
            drops[(int(pattern), edge)] = path
    ratios = {}
    if args.calibration:
        ratios = {kind: figures["mean"] for kind, figures in json.load(open(args.calibration))["ratios"].items()}

    results = {}
    for key, (opened, listed, count) in sorted((edges or {}).items()):
        parts = model.cycle(opened, {"clk", "hclk"}, count=count, macros=listed)
        clocked = sum(1 for domain in ("clk", "hclk") for _ in model.free_flops[domain]) + \
            sum(len(model.bank_flops[gate]) for gate in opened)
        results[key] = {"mw": milliwatts(parts), "parts": parts, "gates": len(opened), "clocked": clocked,
                        "macros": sorted(listed), "changed": count}

    # distribution by the worse edge of each pattern, and by edge
    counts = collections.defaultdict(collections.Counter)
    worst = {}
    for pattern in patterns or []:
        pair = [results[(pattern, edge)] for edge in EDGES if (pattern, edge) in results]
        if not pair:
            continue
        worst[pattern] = max(((results[(pattern, edge)]["mw"], edge) for edge in EDGES if (pattern, edge) in results))
        for edge in EDGES:
            if (pattern, edge) in results:
                counts[edge][sum(1 for limit in BINS if results[(pattern, edge)]["mw"] / bar >= limit)] += 1
        counts["pattern"][sum(1 for limit in BINS if worst[pattern][0] / bar >= limit)] += 1
    lines = [f"Busiest functional cycle: {bar:.2f} mW (cycle {functional['busiest']['cycle']} of {functional['log']})", ""]
    rows = [[bin_label(index), str(counts["pattern"][index]), str(counts["launch"][index]), str(counts["capture"][index])]
            for index in range(len(BINS) + 1)]
    lines += rst_table(["Ratio to the busiest functional cycle", "Patterns (worse edge)", "Launch edges", "Capture edges"],
                       rows)

    ranked = sorted(worst.items(), key=lambda item: -item[1][0])[:args.worst]
    rows = []
    for pattern, (mw, edge) in ranked:
        result = results[(pattern, edge)]
        calibrated = "-"
        if {"test", "functional"} <= set(ratios):
            calibrated = f"{mw * ratios['test'] / (bar * ratios['functional']):.2f}"
        rows.append([str(pattern), edge, f"{mw:.2f}", f"{mw / bar:.2f}", calibrated, str(result["gates"]), str(result["clocked"]),
                     str(result["changed"]), f"{result['parts']['macro accesses'] / PERIOD_NS:.1f}",
                     " ".join(short_macro(name) for name in result["macros"]) or "-"])
    lines += [""] + rst_table(["Pattern", "Edge", "mW", "Ratio", "Calibrated ratio", "Gates open", "Flops clocked",
                               "Flops changed", "Macro mW", "Macros"], rows)

    # patterns over the bar need their own drop
    failures, listed = [], []
    for pattern, (mw, edge) in sorted(worst.items(), key=lambda item: -item[1][0]):
        for side in EDGES:
            result = results.get((pattern, side))
            if not result or result["mw"] <= bar:
                continue
            path = drops.get((pattern, side))
            if path is None:
                failures.append(f"FAIL pattern {pattern} {side}: {result['mw']:.2f} mW, {result['mw'] / bar:.2f} times the busiest "
                                f"functional cycle ({bar:.2f} mW), and no drop listed")
                continue
            drop, problem = read_drop(path)
            if problem:
                problems.append(problem)
            elif not drop[1]:
                failures.append(f"FAIL pattern {pattern} {side}: {result['mw']:.2f} mW, drop {drop[0]:.1f} mV "
                                f"fails our drop check ({path})")
            else:
                listed.append(f"pattern {pattern} {side}: {result['mw']:.2f} mW, drop {drop[0]:.1f} mV ({path})")
    if envelope:
        drop, problem = read_drop(envelope)
        if problem:
            problems.append(problem)
        else:
            listed.append(f"envelope of every edge above the bar: drop {drop[0]:.1f} mV, "
                          f"{'within' if drop[1] else 'above'} the limit ({envelope})")
    text = "\n".join(lines) + "\n"
    if args.table:
        with open(args.table, "w") as out:
            out.write(text + "".join(f"\n{line}" for line in listed) + ("\n" if listed else ""))
    print(text)
    for line in listed:
        print(f"launch_power listed {line}")
    for line in problems:
        print(f"launch_power FAIL {line}")
    for line in failures[:SHOWN]:
        print(f"launch_power {line}")
    if len(failures) > SHOWN:
        print(f"launch_power FAIL and {len(failures) - SHOWN} more edges, the worst first in the table above")
    over = sum(1 for result in results.values() if result["mw"] > bar)
    own = sum(1 for line in listed if line.startswith("pattern"))
    print(f"launch_power: {len(patterns or [])} patterns, {len(results)} edges, {over} above the busiest functional cycle "
          f"({bar:.2f} mW), {own} of them listed with their own drop, {len(problems)} problems")
    if problems or failures:
        return 1
    print("launch_power: no pattern above the busiest functional cycle" if not over else
          "launch_power: every edge above the busiest functional cycle is listed with its drop")
    return 0


def edge_powers(model, opened, listed, count):
    """Power in W of every instance that the estimate of one test edge charges."""
    energy, design = model.energy, model.design
    pj = collections.Counter()
    clocked = []
    for name, entry in design["tree"].items():
        if entry["owner"] is None or entry["owner"] in opened:
            pj[name] += energy["tree"][name]
    for gate in design["gates"]:
        pj[gate] += energy["gate_open"][gate] if gate in opened else energy["gate_closed"][gate]
    for name, entry in design["flops"].items():
        if entry["owner"] is None or entry["owner"] in opened:
            pj[name] += energy["flop_clock"][name]
            clocked.append(name)
    share = min(count, len(clocked)) / len(clocked) if clocked else 0.0
    for name in clocked:
        pj[name] += share * energy["flop_change"][name]
    for name in listed:
        pj[name] += model.access[name]
    return {name: value / PERIOD_NS * 1e-3 for name, value in pj.items() if value > 0}


def powers(args):
    design, energy = json.load(open(args.design)), json.load(open(args.energies))
    model = Model(design, energy)
    functional = json.load(open(args.functional))
    edges, _, problems = read_activity(args.activity, model)
    if problems:
        raise Problem("; ".join(problems[:3]))
    bar = functional["busiest"]["mw"]
    over = []
    for key, (opened, listed, count) in edges.items():
        mw = milliwatts(model.cycle(opened, {"clk", "hclk"}, count=count, macros=listed))
        if mw > bar:
            over.append((mw, key))
    over.sort(reverse=True)
    # The power tool finds more than the estimate on test cycles, mostly in logic and in the flops'
    # data pins near the flops that change, so each instance's power is raised by the mean ratio.
    scale = 1.0
    if args.calibration:
        scale = json.load(open(args.calibration))["ratios"]["test"]["mean"]
    def write(path, powers):
        with open(path, "w") as out:
            for name, watts in sorted(powers.items()):
                out.write(f"{name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {scale * watts:.6e}\n")

    # The envelope takes each instance at its largest power over all edges above the bar. A grid's
    # static drop only grows with any load current, so its drop bounds every one of those edges.
    os.makedirs(args.folder, exist_ok=True)
    envelope = collections.Counter()
    with open(os.path.join(args.folder, "edges.txt"), "w") as listing:
        for rank, (mw, (pattern, edge)) in enumerate(over):
            powers = edge_powers(model, *edges[(pattern, edge)])
            for name, watts in powers.items():
                envelope[name] = max(envelope[name], watts)
            if rank < args.count:
                write(os.path.join(args.folder, f"{pattern}_{edge}.powers"), powers)
                listing.write(f"{pattern} {edge} {mw * scale:.3f}\n")
        if over:
            write(os.path.join(args.folder, "envelope.powers"), envelope)
            listing.write(f"envelope all {sum(envelope.values()) * scale * 1e3:.3f}\n")
    print(f"launch_power: {len(over)} edges above the busiest functional cycle ({bar:.2f} mW), instance powers at "
          f"{scale:.3f} times the estimate written for {min(len(over), args.count)} and their envelope in {args.folder}")


def short_macro(name):
    """u_lane0.u_tables.u_chol.u_macro as 0.chol"""
    match = re.fullmatch(r"u_lane(\d+)\.u_tables\.u_(\w+)\.u_macro", name)
    return f"{match.group(1)}.{match.group(2)}" if match else name


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    return [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule] + \
        [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows] + [rule]


def synthetic(args):
    """Activity files written from the netlist alone, for trying the check before the generator's."""
    design = json.load(open(args.design))
    gates, macros = sorted(design["gates"]), sorted(design["macros"])
    free = sum(1 for entry in design["flops"].values() if entry["owner"] is None)
    first = macros[0]
    nothing = ([], [], 0)
    cases = {
        "all": [(gates, macros, len(design["flops"]))] * 2,
        "all_banks": [(gates, macros, 0), nothing],
        "none": [nothing] * 2,
        "one_macro": [([design["macros"][first]["owner"]], [first], 0)] * 2,
    }
    with open(args.out, "w") as out:
        out.write(f"{ACTIVITY_HEADER} 1\n# written by flow/launch_power.py synthetic, case {args.case}\n")
        if args.case == "unread":
            out.write(f"free {free + 1}\nedge 1 launch gates - macros - changed 0\nedge 1 capture gates\n"
                      "edge 1 capture gates no_such_gate macros - changed 0\nedge 2 launch gates - macros - changed 0\n")
            return
        if args.case not in cases:
            raise Problem(f"no synthetic case {args.case}")
        out.write(f"free {free}\n")
        for pattern in range(1, args.patterns + 1):
            for edge, (opened, listed, changed) in zip(EDGES, cases[args.case] if pattern == 1 else [nothing] * 2):
                out.write(f"edge {pattern} {edge} gates {','.join(opened) or '-'} macros {','.join(listed) or '-'} "
                          f"changed {changed}\n")
        out.write("end\n")


def prepare(args):
    design = analyse(args.netlist, args.liberty)
    os.makedirs(args.out, exist_ok=True)
    json.dump(design, open(os.path.join(args.out, "design.json"), "w"))
    write_sessions(design, args.out)
    write_monitor(design, "recon_tb", os.path.join(args.out, "functional_monitor.sv"))
    write_monitor(design, "pattern_tb", os.path.join(args.out, "pattern_monitor.sv"))
    owners = collections.Counter(entry["owner"] is None for entry in design["flops"].values())
    nested = sum(1 for gate in design["gates"].values() if gate["parent"])
    print(f"launch_power: {len(design['gates'])} clock gates ({nested} "
          f"behind another), {len(design['tree'])} tree cells, {len(design['flops'])} flops ({owners[True]} on no gate), "
          f"{len(design['macros'])} macros")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="clock network by gate, energy session activities and monitors")
    step.add_argument("--netlist", required=True)
    step.add_argument("--liberty", action="append", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("energies", help="energy of every clock cell and flop from the three sessions")
    step.add_argument("--design", required=True)
    step.add_argument("--open", required=True)
    step.add_argument("--closed", required=True)
    step.add_argument("--data", required=True)
    step.add_argument("--liberty", action="append", required=True, help="macro Liberty files")
    step.add_argument("--out", required=True)
    step = commands.add_parser("functional", help="every cycle of the functional peak run and the busiest")
    step.add_argument("--design", required=True)
    step.add_argument("--energies", required=True)
    step.add_argument("--log", required=True, help="log of the monitored gate-level run")
    step.add_argument("--cut", action="store_true", help="a run stopped after its last dump, which can't pass")
    step.add_argument("--top", type=int, default=5)
    step.add_argument("--calibrate", type=int, default=6, help="cycles chosen for the power tool")
    step.add_argument("--out", required=True)
    step.add_argument("--table", required=True)
    step = commands.add_parser("windows", help="cut the dumped cycles into VCDs of their own")
    step.add_argument("--log", required=True)
    step.add_argument("--vcd", required=True)
    step.add_argument("--cycles", action="append", help="the cycles, by default every monitored cycle dumped")
    step.add_argument("--folder", required=True)
    step = commands.add_parser("worst", help="the patterns whose worse edge draws most, worst first")
    step.add_argument("--design", required=True)
    step.add_argument("--energies", required=True)
    step.add_argument("--activity", required=True)
    step.add_argument("--count", type=int, default=3)
    step = commands.add_parser("calibrate", help="the power tool's tables of the dumped cycles against the estimate")
    step.add_argument("--design", required=True)
    step.add_argument("--energies", required=True)
    step.add_argument("--run", action="append", required=True,
                      help="KIND=FOLDER with dump.log and windows/*.tsv, KIND functional or test")
    step.add_argument("--activity", help="the generator's activity, whose estimate of each test edge is shown beside")
    step.add_argument("--out", required=True)
    step = commands.add_parser("check", help="every transition pattern's edges against the busiest functional cycle")
    step.add_argument("--design", required=True)
    step.add_argument("--energies", required=True)
    step.add_argument("--functional", required=True)
    step.add_argument("--activity", required=True)
    step.add_argument("--calibration")
    step.add_argument("--drop", action="append", default=[], help="PATTERN:EDGE=LOG of our drop check at its power")
    step.add_argument("--worst", type=int, default=WORST_LISTED)
    step.add_argument("--table")
    step = commands.add_parser("powers", help="instance powers of the edges above the busiest functional cycle")
    step.add_argument("--design", required=True)
    step.add_argument("--energies", required=True)
    step.add_argument("--functional", required=True)
    step.add_argument("--activity", required=True)
    step.add_argument("--calibration", help="raises the powers by the test cycles' mean ratio")
    step.add_argument("--count", type=int, default=WORST_LISTED)
    step.add_argument("--folder", required=True)
    step = commands.add_parser("synthetic", help="an activity file from the netlist alone")
    step.add_argument("--design", required=True)
    step.add_argument("--case", required=True)
    step.add_argument("--patterns", type=int, default=1)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        status = {"prepare": prepare, "energies": energies, "functional": functional, "windows": windows,
                  "calibrate": calibrate, "worst": worst, "check": check, "powers": powers, "synthetic": synthetic}[args.command](args)
    except (Problem, InputError) as error:
        print(f"launch_power FAIL {error}")
        return 1
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
