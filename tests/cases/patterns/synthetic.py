#!/usr/bin/env python3
"""Writes a pattern file for a gate netlist of recon whose expected bits need no test generator."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "flow"))
from scan_chains import BUFFER, INVERTER, next_links, read_netlist  # noqa: E402

HELD = {"clk", "hclk", "test_mode", "scan_en", "rst_n", "hresetn", "scan_in", "scan_out"}
OUTPUTS = ("Q", "X", "Y", "GCLK", "L_HI", "L_LO")


def ports(path):
    inputs, outputs = [], []
    with open(path) as stream:
        for line in stream:
            fields = line.replace(";", " ").split()
            if fields and fields[0] == "wire":
                break
            if len(fields) < 2 or fields[0] not in ("input", "output"):
                continue
            name = fields[-1]
            if name in HELD:
                continue
            if fields[1].startswith("["):
                high, low = (int(value) for value in fields[1][1:-1].split(":"))
                names = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                names = [name]
            (inputs if fields[0] == "input" else outputs).extend(names)
    return inputs, outputs


def chains(instances, loads, aliases, count):
    """Each chain's flops from scan_in with the inversion ahead of each flop and behind it."""
    result = []
    for chain in range(count):
        flops, inversions = [], []
        net, inverted = f"scan_in[{chain}]", 0
        while True:
            links = next_links(net, instances, loads, aliases)
            if len(links) != 1:
                sys.exit(f"synthetic: chain {chain} branches or stops after {len(flops)} flops")
            kind, name, link_inverted = links[0]
            inverted ^= link_inverted
            if kind == "port":
                break
            flops.append(name)
            inversions.append(inverted)
            net = instances[name][1]["Q"]
        # inversion from a flop to scan_out is the whole chain's less the part ahead of its SCD
        result.append([(name, ahead, inverted ^ ahead) for name, ahead in zip(flops, inversions)])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--patterns", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--unknown", action="store_true")
    parser.add_argument("--flip", metavar="CHAIN:BIT", help="inverts this expected bit of the chain test")
    parser.add_argument("--transition", type=int, default=0, help="transition patterns after the chain test")
    options = parser.parse_args()

    instances, loads, aliases = read_netlist(options.netlist)
    drivers = {net: name for name, (_, pins) in instances.items() for pin, net in pins.items() if pin in OUTPUTS}
    inputs, outputs = ports(options.netlist)
    traced = chains(instances, loads, aliases, 8)
    longest = max(len(chain) for chain in traced)

    # RESET_B tied high through buffers and inverters
    def kept(name):
        net, inverted = instances[name][1]["RESET_B"], 0
        while net in drivers:
            cell, pins = instances[drivers[net]]
            if cell == "sg13g2_tiehi":
                return not inverted
            if not BUFFER.match(cell) and not INVERTER.match(cell):
                return False
            inverted ^= bool(INVERTER.match(cell))
            net = pins["A"]
        return False

    # The chain test unloads what it loads, through each chain's own inversion. A reset
    # pattern unloads the loaded bit of a flop whose RESET_B is tied high and 0 from every other flop.
    # Capture and transition patterns expect nothing, and --unknown leaves every bit X.
    generator = random.Random(options.seed)
    lines = ["recon-stuck-at-patterns 2", "shift_period_ns 50", "chains 8"]
    if options.transition:
        lines[:2] = ["recon-stuck-at-patterns 3", "shift_period_ns 50", "capture_period_ns 7.299"]
    lines += [f"chain {index} {len(chain)} scan_in[{index}] scan_out[{index}]" for index, chain in enumerate(traced)]
    lines += ["inputs " + " ".join(inputs), "outputs " + " ".join(outputs), "held test_mode=1 hclk=0",
              f"patterns {options.patterns}"]
    for index in range(options.patterns):
        kind = "chain" if index == 0 else "transition" if index <= options.transition else \
            "capture" if index % 3 == 2 else "reset"
        lines.append(f"pattern {index} {kind}")
        lines.append("in " + "".join(generator.choice("01") for _ in inputs))
        lines.append("out " + "X" * len(outputs))
        for chain, flops in enumerate(traced):
            length = len(flops)
            if kind == "chain":
                load = list(("0011" * (length // 4 + 2))[chain % 4:chain % 4 + length])
            else:
                load = [generator.choice("01") for _ in range(length)]
            unload = ["X"] * length
            if kind in ("chain", "reset") and not options.unknown:
                for position, (name, ahead, behind) in enumerate(flops):
                    state = int(load[length - 1 - position]) ^ ahead if kind == "chain" or kept(name) else 0
                    unload[length - 1 - position] = str(state ^ behind)
            if kind == "chain" and options.flip and int(options.flip.split(":")[0]) == chain:
                bit = int(options.flip.split(":")[1])
                unload[bit] = {"0": "1", "1": "0"}[unload[bit]]
            lines.append(f"load {chain} {''.join(load)}")
            lines.append(f"unload {chain} {''.join(unload)}")
    lines.append("end")
    with open(options.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"synthetic: {options.patterns} patterns on chains of {longest} flops written to {options.output}")


if __name__ == "__main__":
    main()
