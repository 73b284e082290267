"""Finds any shape on TopMetal2 (GDS layer 134, DEF layer TopMetal2) in the given layouts."""
import re
import sys

TOP_METAL2_GDS = 134


def count_def(path):
    """Shapes on TopMetal2 in the pins, wiring, blockages and fill, vias that reach it included."""
    with open(path) as stream:
        text = stream.read()
    vias = set()
    block = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for entry in (block.group(1).split(";") if block else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name and re.search(r"\bTopMetal2\b", entry):
            vias.add(name.group(1))
    count = 0
    for section in ("PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "FILLS"):
        for body in re.findall(rf"\n{section} \d+ ;(.*?)\nEND {section}", text, re.S):
            count += len(re.findall(r"\bTopMetal2\b", body))
            count += sum(len(re.findall(rf"\b{re.escape(via)}\b", body)) for via in vias)
    return count


def count_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOP_METAL2_GDS:
            continue
        for cell in layout.each_cell():
            count += cell.shapes(index).size()
    return count


failures = 0
if len(sys.argv) < 2:
    print("check_top_metal2 FAIL: no layout given")
    sys.exit(1)
for path in sys.argv[1:]:
    try:
        count = count_gds(path) if path.endswith(".gds") else count_def(path)
    except Exception as error:
        print(f"check_top_metal2 FAIL {path}: {error}")
        failures += 1
        continue
    print(f"check_top_metal2 {'ok  ' if count == 0 else 'FAIL'} {path}: {count} shapes on TopMetal2")
    failures += count > 0
sys.exit(1 if failures else 0)
