#!/usr/bin/env python3
"""Writes one corner's SPEF file: the same parasitics with the capacitance unit scaled, as sign-off writes its corners."""
import re
import shutil
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scale_spef.py IN.spef OUT.spef FACTOR")
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

unit = re.compile(rb"^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$")
with open(source, "rb") as spef_in, open(target, "wb") as spef_out:
    scaled = None
    for number, line in enumerate(spef_in, 1):
        match = unit.match(line)
        if match:
            scaled = float(match.group(1)) * factor
            line = b"*C_UNIT %.6g %s\n" % (scaled, match.group(2))
        spef_out.write(line)
        if match or line.startswith((b"*NAME_MAP", b"*D_NET")):
            break
    if scaled is None:
        sys.exit(f"scale_spef: no *C_UNIT line in the header of {source}")
    shutil.copyfileobj(spef_in, spef_out, 1 << 24)

with open(target, "rb") as spef_out:
    nets = sum(chunk.count(b"\n*D_NET ") for chunk in iter(lambda: spef_out.read(1 << 24), b""))
if not nets:
    sys.exit(f"scale_spef: no net in {source}")
print(f"scale_spef: {nets} nets, capacitance unit times {factor}")
