"""Finds any shape on TopMetal2 (GDS layer 134, DEF layer TopMetal2) in the given layouts."""
import argparse
import os
import re
import sys

TOP_METAL2_GDS = 134
REQUIRED_SECTIONS = ("PINS", "SPECIALNETS", "NETS")
OPTIONAL_SECTIONS = ("BLOCKAGES", "FILLS")
# words that may follow a point in these sections without naming a via
NOT_VIAS = {"NEW", "RECT", "POLYGON", "MASK", "VIRTUAL", "DO", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def tech_vias(path):
    """Vias of the technology LEF, and those of them that reach TopMetal2."""
    with open(path) as stream:
        text = stream.read()
    names, reaching = set(), set()
    for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
        names.add(match.group(1))
        if re.search(r"\bLAYER\s+TopMetal2\b", match.group(2)):
            reaching.add(match.group(1))
    return names, reaching


def default_tech_lef():
    """The platform's technology LEF where it has one, else the kit's, as the flow reads it."""
    platform = os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef", "sg13g2_tech.lef")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
    return platform if os.path.exists(platform) else kit


def count_def(path, lef):
    """Shapes on TopMetal2 in the pins, wiring, blockages and fill, vias that reach it included, and
    what could not be read: a missing section or a via of neither the DEF nor the LEF."""
    with open(path) as stream:
        text = stream.read()
    known, reaching = tech_vias(lef) if lef and os.path.exists(lef) else (set(), set())
    block = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for entry in (block.group(1).split(";") if block else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            known.add(name.group(1))
            if re.search(r"\bTopMetal2\b", entry):
                reaching.add(name.group(1))
    count, unread = 0, []
    for section in REQUIRED_SECTIONS + OPTIONAL_SECTIONS:
        headers = len(re.findall(rf"\n{section} \d+ ;", text))
        bodies = re.findall(rf"\n{section} \d+ ;(.*?)\nEND {section}\b", text, re.S)
        if len(bodies) != headers or section in REQUIRED_SECTIONS and not bodies:
            unread.append(f"section {section} {'missing' if not headers else 'not closed'}")
        for body in bodies:
            count += len(re.findall(r"\bTopMetal2\b", body))
            for via in re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", body):
                if via in reaching:
                    count += 1
                elif via not in known and via not in NOT_VIAS:
                    unread.append(f"via {via} in {section}")
    return count, unread


def count_gds(path):
    """Shapes on TopMetal2, and nothing read when the layout holds no shape at all."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    count, total = 0, 0
    for index in layout.layer_indexes():
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        total += shapes
        if layout.get_info(index).layer == TOP_METAL2_GDS:
            count += shapes
    return count, [] if total else ["no shapes on any layer"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="*", help="DEF or GDS files")
    parser.add_argument("--lef", default=default_tech_lef(), help="the technology LEF, for the vias it defines")
    options = parser.parse_args()
    if not options.layouts:
        print("check_top_metal2 FAIL: no layout given")
        return 1
    failures = 0
    for path in options.layouts:
        try:
            count, unread = count_gds(path) if path.endswith(".gds") else count_def(path, options.lef)
        except Exception as error:
            print(f"check_top_metal2 FAIL {path}: {error}")
            failures += 1
            continue
        ok = count == 0 and not unread
        print(f"check_top_metal2 {'ok  ' if ok else 'FAIL'} {path}: {count} shapes on TopMetal2, {len(unread)} items not read"
              + (f", such as {unread[0]}" if unread else ""))
        failures += not ok
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
