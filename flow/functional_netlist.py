"""Copy of a netlist without the scan outputs, which carry no function, for the equivalence check."""
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()

edits = ((",\n    scan_out);", ");"), ("\n output [7:0] scan_out;", "\n wire [7:0] scan_out;"))
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"functional_netlist FAIL {source}: {old.strip()!r} found {text.count(old)} times, not once")
    text = text.replace(old, new)

with open(target, "w") as stream:
    stream.write(text)
