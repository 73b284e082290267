"""Scan chain order of the test model, for the tester's hand-off."""
import sys

model, target = sys.argv[1:3]
nodes = {}
chains = []
links = []
with open(model) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "node":
            nodes[int(fields[1])] = fields[4] if fields[2] in ("gate", "flop", "clockgate") else fields[3]
        elif fields[0] == "chain" and len(fields) == 5:
            chains.append(fields[1:])
        elif fields[0] == "link":
            if len(fields) != 6:
                sys.exit(f"chain_order FAIL {model}:{number}: link line not read")
            links.append(fields[1:])
if not chains or len(links) != sum(int(chain[1]) for chain in chains):
    sys.exit(f"chain_order FAIL {model}: {len(chains)} chains and {len(links)} links do not agree")

with open(target, "w") as stream:
    stream.write("# scan chain order, written by dft/chain_order.py from the stuck-at test model\n")
    stream.write("# chain position flop load_invert unload_invert (position 0 is next to scan_in)\n")
    for chain, length, scan_in, scan_out in chains:
        stream.write(f"chain {chain} length {length} {scan_in} {scan_out}\n")
    for chain, position, flop, load_invert, unload_invert in links:
        stream.write(f"{chain} {position} {nodes[int(flop)]} {load_invert} {unload_invert}\n")
