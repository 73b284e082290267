"""Writes a copy of a netlist in which the flop behind an output port has its reset tied off."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "flow"))
from scan_chains import BUFFER, INVERTER, read_netlist  # noqa: E402

netlist, output, port = sys.argv[1:]
instances, _, aliases = read_netlist(netlist)
drivers = {}
for name, (cell, pins) in instances.items():
    for pin in ("Q", "X", "Y"):
        if pin in pins:
            drivers[pins[pin]] = name
for source, targets in aliases.items():
    for target in targets:
        drivers.setdefault(target, drivers.get(source))

net = port
flop = None
while net in drivers and drivers[net]:
    name = drivers[net]
    cell, pins = instances[name]
    if BUFFER.match(cell) or INVERTER.match(cell):
        net = pins["A"]
        continue
    if "RESET_B" in pins:
        flop = name
    break
if flop is None:
    sys.exit(f"drop_reset: no flop with a reset drives {port}")

with open(netlist) as stream:
    text = stream.read()
verilog_name = flop if re.fullmatch(r"[\w\[\]]+", flop) else "\\" + flop + " "
start = re.search(r"\n\s*\w+\s+" + re.escape(verilog_name), text).start()
end = text.index(";", start)
statement = re.sub(r"\.RESET_B\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".RESET_B(1'b1)", text[start:end])
with open(output, "w") as stream:
    stream.write(text[:start] + statement + text[end:])
print(f"drop_reset: {flop} behind {port} has no reset")
