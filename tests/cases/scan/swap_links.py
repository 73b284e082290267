"""Writes a copy of a netlist in which two scan flops, given as CHAIN:POSITION, trade scan inputs."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "flow"))
from scan_chains import read_netlist, trace  # noqa: E402

netlist, output, *links = sys.argv[1:]
if len(links) != 2:
    sys.exit("usage: swap_links.py NETLIST OUTPUT CHAIN:POSITION CHAIN:POSITION")

instances, loads, aliases = read_netlist(netlist)
flops = []
for link in links:
    chain, position = (int(number) for number in link.split(":"))
    members, _, _ = trace(chain, instances, loads, aliases)
    flops.append(members[position])
nets = [instances[name][1]["SCD"] for name in flops]

def verilog_name(name):
    return name if re.fullmatch(r"[\w\[\]]+", name) else "\\" + name + " "


with open(netlist) as stream:
    text = stream.read()
for name, net in zip(flops, reversed(nets)):
    start = re.search(r"\n\s*\w+\s+" + re.escape(verilog_name(name)), text).start()
    end = text.index(";", start)
    statement = text[start:end]
    swapped = re.sub(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda match: f".SCD({verilog_name(net)})", statement)
    if swapped == statement:
        sys.exit(f"swap_links: no scan input on {name}")
    text = text[:start] + swapped + text[end:]
with open(output, "w") as stream:
    stream.write(text)
print(f"swap_links: {flops[0]} and {flops[1]} trade scan inputs")
