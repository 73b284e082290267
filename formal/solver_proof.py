"""Proof that a group of gated lane units equals release 1.3's in every cycle.

Builds a miter of two copies of the group's wrapper (the gated RTL and release
1.3's RTL read from git, with the functional mends of releases 1.7 and 1.8 patched in): the
solver group formal/solver_record.v, or the front group formal/lane_front.v. It adds the group's invariant
(formal/GROUP_invariant.txt) and multiplier cuts (formal/GROUP_cuts.txt),
turns each clock gate into a load enable of the registers behind it, and
proves every output and every invariant by k-induction. A second task checks
the lemma behind the cuts. Any result but a decided proof fails.
"""
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
GROUPS = {
    "solver": {"wrapper": "solver_record", "units": ("tri_solver", "solver_multiplier", "transparency")},
    "front": {"wrapper": "lane_front", "units": ("input_stage", "pedestal_tracker", "normal_vector", "template_multiplier")},
}
SHARED_FILES = ("clock_gate.v",)
GATE_CELL = "sg13g2_slgcp_1"
# instance names of the two copies in the miter
GATED = "gated_pair"
PLAIN = "plain_pair"
FLOPS = {"$dff": "$dffe", "$aldff": "$aldffe", "$adff": "$adffe"}


class ProofError(Exception):
    pass


def run(command, log, cwd=None, timeout=None):
    # A time-out or an interrupt stops sby with SIGTERM, on which it stops its engines. Each engine runs in a
    # process group of its own, so killing sby's group leaves the solver running.
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True,
                                   env=dict(os.environ, TMPDIR="/tmp"))
        try:
            returncode = process.wait(timeout=timeout)
        except BaseException as error:
            process.terminate()
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            if isinstance(error, subprocess.TimeoutExpired):
                raise ProofError("%s: timed out after %d s, see %s" % (command[0], timeout, log))
            raise
    if returncode != 0:
        raise ProofError("%s failed (exit %d), see %s" % (" ".join(command[:2]), returncode, log))


def rename_units(text, group):
    names = GROUPS[group]["units"] + (GROUPS[group]["wrapper"],)
    return re.sub(r"\b(%s)\b" % "|".join(names), r"ref_\1", text)


def patched_files(patch):
    names = re.findall(r"^\+\+\+ [^/\s]+/rtl/(\S+)", open(patch).read(), re.MULTILINE)
    if not names:
        raise ProofError("patch %s names no file under rtl/" % patch)
    return tuple(names)


def prepare_sources(args, out):
    """The gated RTL as it stands (a patch applied for a bad case) and release 1.3's with this
    release's mends, renamed."""
    new_dir = os.path.join(out, "new")
    ref_dir = os.path.join(out, "ref")
    release_dir = os.path.join(out, "release")
    for folder in (new_dir, ref_dir, release_dir):
        os.makedirs(folder, exist_ok=True)
    group = GROUPS[args.group]
    unit_files = tuple(unit + ".v" for unit in group["units"])
    wrapper = group["wrapper"] + ".v"
    for name in unit_files + SHARED_FILES:
        shutil.copy(os.path.join(args.rtl, name), new_dir)
    shutil.copy(os.path.join(HERE, wrapper), new_dir)
    if args.patch:
        result = subprocess.run(["patch", "-s", "-p2", "-d", new_dir, "-i", os.path.abspath(args.patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise ProofError("patch %s does not apply: %s" % (args.patch, result.stdout + result.stderr))
    # The mends may touch files outside the group, so every file that the patch names is read too.
    release_files = unit_files + (patched_files(args.reference_patch) if args.reference_patch else ())
    for name in sorted(set(release_files)):
        result = subprocess.run(["git", "show", "%s:rtl/%s" % (args.reference, name)], capture_output=True, text=True)
        if result.returncode != 0:
            raise ProofError("release RTL %s:rtl/%s can't be read from git" % (args.reference, name))
        with open(os.path.join(release_dir, name), "w") as dest:
            dest.write(result.stdout)
    if args.reference_patch:
        result = subprocess.run(["patch", "-s", "-p2", "-d", release_dir, "-i", os.path.abspath(args.reference_patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise ProofError("patch %s does not apply to the release RTL: %s"
                             % (args.reference_patch, result.stdout + result.stderr))
    for name in unit_files:
        with open(os.path.join(release_dir, name)) as source, open(os.path.join(ref_dir, "ref_" + name), "w") as dest:
            dest.write(rename_units(source.read(), args.group))
    with open(os.path.join(HERE, wrapper)) as source, open(os.path.join(ref_dir, "ref_" + wrapper), "w") as dest:
        dest.write(rename_units(source.read(), args.group))
    with open(os.path.join(out, "cell.v"), "w") as dest:
        dest.write("(* blackbox *)\nmodule %s (input CLK, input GATE, input SCE, output GCLK);\nendmodule\n" % GATE_CELL)
    new_files = [os.path.join(new_dir, name) for name in unit_files + SHARED_FILES + (wrapper,)]
    ref_files = [os.path.join(ref_dir, "ref_" + name) for name in unit_files + (wrapper,)]
    return new_files, ref_files


def registers(out, files, top, tag):
    """Named registers of one copy: name -> (width, reset)."""
    netlist = os.path.join(out, "%s_registers.json" % tag)
    run(["yosys", "-p", "read_verilog %s; read_slang --top %s %s; hierarchy -top %s; proc; flatten; "
         "memory -nomap; write_json %s" % (os.path.join(out, "cell.v"), top, " ".join(files), top, netlist)],
        os.path.join(out, "%s_registers.log" % tag))
    module = json.load(open(netlist))["modules"][top]
    ports = [(name, len(port["bits"]), port["direction"]) for name, port in module["ports"].items()]
    names = {}
    holders = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            names.setdefault(tuple(net["bits"]), []).append(name)
            for bit in net["bits"]:
                holders.setdefault(bit, []).append(name)
    found = {}
    for cell in module["cells"].values():
        if cell["type"] not in ("$dff", "$aldff", "$adff", "$dffe", "$aldffe"):
            continue
        bits = tuple(cell["connections"]["Q"])
        candidates = sorted(names.get(bits, []), key=lambda name: (name.count("$"), len(name)))
        if not candidates:
            # a word of an array: the array as a whole
            sets = [set(holders.get(bit, [])) for bit in bits]
            arrays = sorted(set.intersection(*sets) if sets else set(),
                            key=lambda name: (len(module["netnames"][name]["bits"]), len(name)))
            if not arrays:
                raise ProofError("a register of %s has no name" % top)
            whole = arrays[0]
            width = len(module["netnames"][whole]["bits"])
            reset = found.get(whole, (0, False))[1] or cell["type"] != "$dff"
            found[whole] = (width, reset, {whole})
            continue
        found[candidates[0]] = (len(bits), cell["type"] != "$dff", set(candidates))
    # small arrays stay memories here: their words are compared one by one
    for cell in module["cells"].values():
        if cell["type"] == "$mem_v2":
            name = cell["parameters"]["MEMID"].lstrip("\\")
            words = [int(cell["parameters"]["OFFSET"], 2) + index for index in range(int(cell["parameters"]["SIZE"], 2))]
            for word in words:
                found["%s[%d]" % (name, word)] = (int(cell["parameters"]["WIDTH"], 2), False, {"%s[%d]" % (name, word), name})
    return found, ports


def read_table(path, fields):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = [part.strip() for part in re.split(r"\s\|\s", line)]
        if len(parts) != fields or not all(parts):
            raise ProofError("%s:%d: expected %d fields" % (path, number, fields))
        rows.append(parts)
    return rows


def base_name(path):
    return re.sub(r"\[[^\]]*\]$", "", path)


def hier(copy, path):
    return "%s.%s" % (copy, path)


def prefixed(condition):
    return re.sub(r"\b(u_[a-z]+)\.", PLAIN + r".\1.", condition)


def write_miter(args, out, new_regs, ref_regs, invariant, cuts, ports, outputs_only=False):
    held = {row[0] for row in invariant} | {row[1] for row in invariant} - {"-"}
    held |= {base_name(name) for name in held}

    def is_held(registers, name):
        return any(alias in held or base_name(alias) in held for alias in registers[name][2])

    common = sorted(name for name in set(new_regs) & set(ref_regs)
                    if not is_held(new_regs, name) and not is_held(ref_regs, name))
    alone = sorted(name for name in set(new_regs) ^ set(ref_regs)
                   if not is_held(new_regs if name in new_regs else ref_regs, name))
    if alone:
        print("solver_proof: registers of one copy only, free in the induction: " + " ".join(alone))
    mismatched = [name for name in common if new_regs[name][0] != ref_regs[name][0]]
    if mismatched:
        raise ProofError("registers of different widths: " + " ".join(mismatched))

    wrapper = GROUPS[args.group]["wrapper"]
    ports_in = [(name, width) for name, width, direction in ports if direction == "input" and name != "clk"]
    ports_out = [(name, width) for name, width, direction in ports if direction == "output"]
    lines = ["// Generated by formal/solver_proof.py: miter of the gated and the release 1.3 %s group." % args.group,
             "module miter (input clk,"]
    lines += ["  input [%d:0] %s," % (width - 1, name) for name, width in ports_in]
    lines[-1] = lines[-1].rstrip(",") + ");"
    lines += ["", "  reg first = 1'b1;", "  always @(posedge clk) first <= 1'b0;", ""]
    parameters = " #(.LANE(%d))" % args.lane if args.group == "solver" else ""
    for copy, module in ((GATED, wrapper), (PLAIN, "ref_" + wrapper)):
        lines += ["  wire [%d:0] %s_%s;" % (width - 1, copy, name) for name, width in ports_out]
        connections = ["    .clk(clk)"] + ["    .%s(%s)" % (name, name) for name, _ in ports_in] + \
            ["    .%s(%s_%s)" % (name, copy, name) for name, _ in ports_out]
        lines += ["  %s%s %s (" % (module, parameters, copy), ",\n".join(connections), "  );", ""]

    lines += ["  // reset at the start, scan off", "  always @* begin",
              "    if (first) assume (!reset_n && !reset_sync_n);", "    assume (!scan_en);", "  end", ""]
    lines += ["  // equal power-up values of the registers that no reset sets", "  always @* if (first) begin"]
    lines += ["    assume (%s == %s);" % (hier(GATED, name), hier(PLAIN, name)) for name in common if not new_regs[name][1]]
    lines += ["  end", ""]

    lines += ["  // cut multiplier arrays: equal inputs give equal outputs", "  always @* begin"]
    for outs, ins in cuts:
        same_in = " && ".join("%s == %s" % (hier(GATED, name), hier(PLAIN, name)) for name in ins.split())
        same_out = " && ".join("%s == %s" % (hier(GATED, name), hier(PLAIN, name)) for name in outs.split())
        lines.append("    if (%s) assume (%s);" % (same_in, same_out))
    lines += ["  end", ""]

    if args.one_fit:
        # A search from reset with every input free does not reach the end of a fit in its budget, so the
        # control inputs follow one fit: reset only in the first cycle and one request in the next.
        lines += ["  // one fit request, in the cycle after reset", "  reg [7:0] cycle = 8'd0;",
                  "  always @(posedge clk) if (cycle != 8'd255) cycle <= cycle + 8'd1;",
                  "  always @* if (!first) assume (reset_n && reset_sync_n && b_valid == (cycle == 8'd1));", ""]

    lines += ["  // every output in every cycle", "  always @* begin"]
    lines += ["    assert (%s_%s == %s_%s);" % (GATED, name, PLAIN, name) for name, _ in ports_out]
    lines += ["  end", ""]

    if outputs_only:
        lines += ["endmodule", ""]
        path = os.path.join(out, "miter.sv")
        with open(path, "w") as dest:
            dest.write("\n".join(lines))
        return path, common
    lines += ["  // invariant: unchanged registers equal in every cycle", "  always @* begin"]
    lines += ["    assert (%s == %s);" % (hier(GATED, name), hier(PLAIN, name)) for name in common]
    lines += ["  end", ""]
    lines += ["  // invariant: held registers equal while a later step reads them", "  always @* begin"]
    for new_name, ref_name, condition in invariant:
        if new_name == "-" and ref_name == "-":
            lines.append("    assert (%s);" % prefixed(condition))
        else:
            lines.append("    if (%s) assert (%s == %s);" % (prefixed(condition), hier(GATED, new_name), hier(PLAIN, ref_name)))
    lines += ["  end", "", "endmodule", ""]
    path = os.path.join(out, "miter.sv")
    with open(path, "w") as dest:
        dest.write("\n".join(lines))
    return path, common


def write_lemma(args, out, ports):
    """The cut logic of both copies on shared inputs: the same function in both."""
    lines = ["// Generated by formal/solver_proof.py: the cut logic of the %s group on shared inputs." % args.group]
    asserts = []
    assumes = []
    if args.group == "solver":
        lines += ["module lemma (input [12:0] coefficient, input [31:0] value, input [159:0] fit_amplitudes,",
                  "  input [41:0] fit_meta, input [31:0] xpt_rdata, input [15:0] frame_header);"]
        for gated in (0, 1):
            lines.append("  solver_multiplier #(.GATED_PRODUCT(%d)) new_m%d (.clk(1'b0), .scan_en(1'b0), .stage_load(1'b0), "
                         ".product_load(1'b0), .coefficient(coefficient), .value(value), .product());" % (gated, gated))
            lines.append("  ref_solver_multiplier ref_m%d (.clk(1'b0), .coefficient(coefficient), .value(value), .product());"
                         % gated)
            asserts += ["new_m%d.%s == ref_m%d.%s" % (gated, wire, gated, wire) for wire in ("sum_f", "carry_f", "low")]
        for copy, prefix in (("new", ""), ("ref", "ref_")):
            lines.append("  %stransparency %s_xp (.clk(1'b0), .reset_n(1'b1), .reset_sync_n(1'b1), .scan_en(1'b0), "
                         ".frame_start(1'b0), .frame_header(frame_header), .frame_channel(4'd0), .xpt_rdata(xpt_rdata), "
                         ".fit_valid(1'b0), .fit_amplitudes(fit_amplitudes), .fit_meta(fit_meta), .fit_update(1'b0));"
                         % (prefix, copy))
        asserts += ["new_xp.%s == ref_xp.%s" % (wire, wire)
                    for wire in ("energy_low_next", "energy_high_next", "slope_low_next", "slope_high_next")]
    else:
        # The ratio products stand inside the pedestal tracker: both whole groups from any state, with the
        # products' registers assumed equal and every input shared.
        ports_in = [(name, width) for name, width, direction in ports if direction == "input"]
        lines += ["module lemma (input [11:0] coefficient, input [20:0] value,"]
        lines += ["  input [%d:0] %s," % (width - 1, name) for name, width in ports_in]
        lines[-1] = lines[-1].rstrip(",") + ");"
        lines += ["  template_multiplier new_t (.coefficient(coefficient), .value(value), .sum(), .carry());",
                  "  ref_template_multiplier ref_t (.coefficient(coefficient), .value(value), .sum(), .carry());"]
        asserts += ["new_t.%s == ref_t.%s" % (wire, wire) for wire in ("sum", "carry")]
        for copy, module in (("new_g", "lane_front"), ("ref_g", "ref_lane_front")):
            lines.append("  %s %s (%s);" % (module, copy, ", ".join(".%s(%s)" % (name, name) for name, _ in ports_in)))
        assumes += ["new_g.u_ped.%s == ref_g.u_ped.%s" % (name, name) for name in ("diff_q", "diff_gain")]
        asserts += ["new_g.u_ped.%s == ref_g.u_ped.%s" % (name, name) for name in ("part_low_next", "part_high_next")]
    lines += ["  always @* begin"] + ["    assume (%s);" % text for text in assumes]
    lines += ["    assert (%s);" % text for text in asserts] + ["  end", "endmodule", ""]
    path = os.path.join(out, "lemma.sv")
    with open(path, "w") as dest:
        dest.write("\n".join(lines))
    return path


def gate_enables(source, target, top="miter"):
    """Each clock gate becomes a load enable (GATE or SCE) of the registers it clocks."""
    design = json.load(open(source))
    module = design["modules"][top]
    cells = module["cells"]
    next_bit = [1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))]

    def new_bit():
        next_bit[0] += 1
        return next_bit[0] - 1

    def binary(value, width=32):
        return format(value, "0%db" % width)

    def gate(kind, a, b):
        y = new_bit()
        cells["$gate_enable$%d" % y] = {
            "hide_name": 1, "type": kind,
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1), "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [y]}}
        return y

    gates = {}
    for name in [name for name, cell in cells.items() if cell["type"] == GATE_CELL]:
        cell = cells.pop(name)
        pins = cell["connections"]
        gates[pins["GCLK"][0]] = (pins["CLK"][0], gate("$or", pins["GATE"][0], pins["SCE"][0]))

    def root(bit):
        enable = None
        while bit in gates:
            bit, term = gates[bit]
            enable = term if enable is None else gate("$and", enable, term)
        return bit, enable

    converted = 0
    for cell in list(cells.values()):
        pins = cell["connections"]
        for pin, bits in pins.items():
            if cell["port_directions"].get(pin) == "input" and pin != "CLK" and any(bit in gates for bit in bits):
                raise ProofError("a gated clock reaches a data pin of a %s cell" % cell["type"])
        if "CLK" not in pins or pins["CLK"][0] not in gates:
            continue
        if cell["type"] not in FLOPS:
            raise ProofError("a gated clock reaches a %s cell" % cell["type"])
        clock, enable = root(pins["CLK"][0])
        cell["type"] = FLOPS[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = binary(1)
        cell["port_directions"]["EN"] = "input"
        pins["CLK"] = [clock]
        pins["EN"] = [enable]
        converted += 1
    json.dump(design, open(target, "w"))
    return len(gates), converted


def sby(out, name, model, top, depth, timeout, mode="prove"):
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    config = os.path.join(out, name + ".sby")
    with open(config, "w") as dest:
        engine = "abc bmc3" if mode == "bmc" else "smtbmc yices"
        mode = "bmc" if mode == "bmc-smt" else mode
        dest.write("[options]\nmode %s\ndepth %d\n\n[engines]\n%s\n\n[script]\nread_json %s\nprep -top %s\n\n[files]\n%s\n"
                   % (mode, depth, engine, os.path.basename(model), top, model))
    start = time.time()
    log = os.path.join(out, name + ".log")
    timed_out = False
    try:
        run(["sby", "-f", config], log, cwd=out, timeout=timeout)
    except ProofError as error:
        timed_out = "timed out" in str(error)
    status = open(os.path.join(folder, "status")).read().split()[0] if os.path.exists(os.path.join(folder, "status")) else "ERROR"
    if timed_out:
        status = "TIMEOUT"
    text = open(log).read()
    if status != "PASS" or "DONE (PASS" not in text:
        failed = [line for line in text.splitlines() if "Assert failed" in line or "failed assertion" in line.lower()
                  or "Status:" in line or "ERROR" in line or "counterexample trace" in line]
        source = os.path.join(out, name + ".sv")
        if os.path.exists(source):
            body = open(source).read().splitlines()
            for number in sorted({int(found) for found in re.findall(r"%s\.sv:(\d+)\." % name, text)}):
                failed.append("failing property, line %d: %s" % (number, body[number - 1].strip()))
        raise ProofError("%s: %s after %.0f s, see %s%s" % (name, status, time.time() - start, log,
                                                          "".join("\n  " + line.strip() for line in failed[:12])))
    return time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--reference", required=True, help="release commit whose RTL is the reference")
    parser.add_argument("--out", required=True)
    parser.add_argument("--group", choices=sorted(GROUPS), default="solver")
    parser.add_argument("--lane", type=int, default=0, help="the LANE parameter of the solver group")
    parser.add_argument("--patch", help="a change applied to the gated RTL, for a bad case")
    parser.add_argument("--reference-patch", help="the release's functional mends, applied to the reference RTL")
    parser.add_argument("--depth", type=int, default=2, help="k of the induction")
    parser.add_argument("--search", type=int, default=0,
                        help="instead of the proof, search this many cycles from reset for a trace on which an output differs")
    parser.add_argument("--one-fit", action="store_true",
                        help="in the search, hold reset off after the first cycle and request one fit in cycle 1")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each task")
    args = parser.parse_args()
    if args.one_fit and not (args.search and args.group == "solver"):
        parser.error("--one-fit needs --search and the solver group")
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    start = time.time()
    try:
        invariant = read_table(os.path.join(HERE, "%s_invariant.txt" % args.group), 3)
        cuts = read_table(os.path.join(HERE, "%s_cuts.txt" % args.group), 2)
        new_files, ref_files = prepare_sources(args, out)
        wrapper = GROUPS[args.group]["wrapper"]
        new_regs, ports = registers(out, new_files, wrapper, "new")
        shared = [name for name in new_files if os.path.basename(name) in SHARED_FILES]
        ref_regs, _ = registers(out, ref_files + shared, "ref_" + wrapper, "ref")
        miter, common = write_miter(args, out, new_regs, ref_regs, invariant, cuts, ports, outputs_only=bool(args.search))
        cut_wires = " ".join("w:%s.%s" % (copy, wire) for outs, _ in cuts for wire in outs.split() for copy in (GATED, PLAIN))
        cutpoints = ("cutpoint %s;" % cut_wires) if cut_wires else ""
        run(["yosys", "-p", "read_verilog %s; read_slang --top miter %s %s %s; hierarchy -top miter; proc; flatten; "
             "memory -nomap; memory_map; %s opt_clean; write_json %s"
             % (os.path.join(out, "cell.v"), " ".join(new_files), " ".join(ref_files), miter, cutpoints,
                os.path.join(out, "miter_gated.json"))], os.path.join(out, "miter_build.log"))
        gates, flops = gate_enables(os.path.join(out, "miter_gated.json"), os.path.join(out, "miter.json"))
        lemma = write_lemma(args, out, ports)
        run(["yosys", "-q", "-p", "read_verilog %s; read_slang --top lemma %s %s %s; hierarchy -top lemma; proc; "
             "flatten; memory -nomap; memory_map; setundef -undriven -zero; write_json %s"
             % (os.path.join(out, "cell.v"), " ".join(new_files), " ".join(ref_files), lemma,
                os.path.join(out, "lemma_gated.json"))], os.path.join(out, "lemma_build.log"))
        gate_enables(os.path.join(out, "lemma_gated.json"), os.path.join(out, "lemma.json"), "lemma")
        lemma_time = sby(out, "lemma", os.path.join(out, "lemma.json"), "lemma", 1, args.timeout)
        if args.search:
            search_time = sby(out, "miter", os.path.join(out, "miter.json"), "miter", args.search, args.timeout, "bmc")
            print("solver_proof: no output differs within %d cycles of reset%s (%.0f s)"
                  % (args.search, ", one fit requested in cycle 1" if args.one_fit else "", search_time))
            return 0
        miter_time = sby(out, "miter", os.path.join(out, "miter.json"), "miter", args.depth, args.timeout)
    except ProofError as error:
        print("solver_proof FAIL: %s" % error)
        return 1
    output_bits = sum(width for _, width, direction in ports if direction == "output")
    unchanged_bits = sum(new_regs[name][0] for name in common)
    label = "%s group%s" % (args.group, ", lane %d" % args.lane if args.group == "solver" else "")
    facts = sum(1 for row in invariant if row[0] == "-")
    print("solver_proof: %s, %d output bits in every cycle, %d unchanged registers (%d bits) equal in every cycle, "
          "%d held registers equal while read, %d facts of the release RTL, %d cut arrays"
          % (label, output_bits, len(common), unchanged_bits, len(invariant) - facts, facts, len(cuts)))
    print("solver_proof: %d clock gates as load enables on %d register cells; lemma %.0f s, k-induction at depth %d "
          "%.0f s, %.0f s in all" % (gates, flops, lemma_time, args.depth, miter_time, time.time() - start))
    print("solver_proof PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
