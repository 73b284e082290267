#!/usr/bin/env python3
"""Scales every capacitance of a SPEF file, net totals and couplings included."""
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scale_spef.py IN.spef OUT.spef FACTOR")
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

section = ""
scaled = 0
with open(source) as spef_in, open(target, "w") as spef_out:
    for number, line in enumerate(spef_in, 1):
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
            if section == "*D_NET":
                if len(words) != 3:
                    sys.exit(f"scale_spef: line {number} is no net header: {line.strip()}")
                line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                scaled += 1
        elif section == "*CAP" and words:
            if len(words) not in (3, 4):
                sys.exit(f"scale_spef: line {number} is no capacitance: {line.strip()}")
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
        spef_out.write(line)
if not scaled:
    sys.exit(f"scale_spef: no net in {source}")
print(f"scale_spef: {scaled} nets times {factor}")
