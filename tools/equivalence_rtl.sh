#!/bin/bash
# Proves the RTL of one tree equal to a frozen RTL by way of its netlist, with scan and test mode held off.
# Usage: equivalence_rtl.sh FROZEN_DIR NEW_DIR WORK_DIR (each tree holds design.json and its files)
set -euo pipefail
frozen=$(realpath "$1")
new=$(realpath "$2")
work=$(realpath -m "$3")
budget=900

for tree in "$frozen" "$new"; do
    if [ ! -f "$tree/design.json" ]; then
        echo "equivalence: no design.json in $tree"
        exit 1
    fi
done

# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
libs=()
lib_args=()
macro_args=()
for lib in $STD_LIB $MACRO_LIBS; do
    cp "$(realpath "$lib")" "$work/in/"
    libs+=("'in/$(basename "$lib")'")
    lib_args+=(--lib "$(realpath "$lib")")
done
for lib in $MACRO_LIBS; do macro_args+=(--macro-lib "$(realpath "$lib")"); done
macros=$(sed -n 's/^\s*cell\s*(\s*"\?\([A-Za-z0-9_]*\)"\?\s*).*/\1/p' $MACRO_LIBS | sort -u | tr '\n' ' ')

rtl_files() {
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1/design.json"
}

run() {
    local log=$1
    shift
    if ! "$@" > "$log" 2>&1; then
        tail -20 "$log"
        echo "equivalence: $1 failed, see $log"
        exit 1
    fi
}

# references of both trees
cd "$frozen"
run "$work/ref_frozen.log" gatesyn ref --top "$DESIGN" "${lib_args[@]}" --threads "$THREADS" \
    --findings "$work/in/frozen.found" -o "$work/in/frozen.v" $(rtl_files .)
cd "$new"
run "$work/ref_new.log" gatesyn ref --top "$DESIGN" "${lib_args[@]}" --threads "$THREADS" \
    --findings "$work/in/new.found" -o "$work/in/new.v" $(rtl_files .)

# The new tree is synthesized with every register kept, as in the flow, so that registers which
# nothing reads stay in the netlist as state of its own.
run "$work/synth.log" gatesyn --top "$DESIGN" "${lib_args[@]}" --threads "$THREADS" \
    --registers keep --same-polarity --keep-macros --stages "$work/in/stages" \
    --removed "$work/in/net.removed" -o "$work/in/net.v" $(rtl_files .)
cd "$work"
run "$work/json.log" gatesyn json --lib "$(realpath $STD_LIB)" "${macro_args[@]}" --top "$DESIGN" \
    --threads "$THREADS" -o "$work/net.json" in/net.v

# Both resets start the comparison, since registers without a reset may power up apart. An x of
# the RTL (a read past the end of an array) may take any value in the netlist.
job() {
    cat > "$work/$1.yaml" <<JOB
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/net.v', 'in/$2.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$(IFS=,; echo "${libs[*]}")]
mode: replace
golden_x: dont_care
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 4
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: $3
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $budget
report_json: '$1.json'
log_file: '$1.log'
JOB
}

# Reads the checker's report. A pass needs exit 0, every compare point of both sides proved, no
# instance dropped, and as many points as the netlist has output bits and macro input bits.
check() {
    python3 - "$1" "$2" "$3" "$DESIGN" "$macros" <<'PY'
import json, sys

leg, status, title, design = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
macros = set(sys.argv[5].split())
try:
    report = json.load(open(f"{leg}.json"))
except (OSError, ValueError) as error:
    sys.exit(f"equivalence: {title}: no report ({error}), exit {status}")

top = json.load(open("net.json"))["modules"][design]
outputs = sum(len(port["bits"]) for port in top["ports"].values() if port["direction"] == "output")
macro_inputs = sum(len(bits) for cell in top["cells"].values() if cell["type"] in macros
                   for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input")

counted = report.get("counted", {})
comparison = report.get("comparison", {})
problems = []
if status != 0 or report.get("exit_code") != 0 or report.get("verdict") != "EQUIVALENT":
    outcome = {1: "not equal", 2: "no answer"}.get(status, "refused or not run")
    problems.append(f"{outcome} (exit {status}): {report.get('why', '')}")
for side in report.get("designs", []):
    points = side["compare_points"]
    for key in ("one_sided", "agreed_open", "open", "broken", "sink_only_pins_ignored", "pass_through", "cell_mismatch"):
        if points.get(key):
            problems.append(f"{side['role']}: {points[key]} points {key}")
    for key, count in points["skipped"].items():
        if count:
            problems.append(f"{side['role']}: {count} points skipped ({key})")
    if points["collected"] != points["common"]:
        problems.append(f"{side['role']}: {points['common']} of {points['collected']} points in common")
golden_points = report["designs"][0]["compare_points"]["collected"] if report.get("designs") else 0
compared = comparison.get("compare_points_compared", 0)
if compared != golden_points or comparison.get("compare_points_comparable") != golden_points:
    problems.append(f"{compared} of {golden_points} compare points compared")
if counted.get("outputs_compared") != outputs:
    problems.append(f"{counted.get('outputs_compared')} outputs compared, the netlist has {outputs} output bits")
if counted.get("box_pins_compared") != macro_inputs:
    problems.append(f"{counted.get('box_pins_compared')} macro pins compared, the netlist has {macro_inputs} macro input bits")
if any(counted.get("instances_dropped", [1])) or counted.get("sinks_let_off"):
    problems.append(f"instances dropped {counted.get('instances_dropped')}, sinks let off {counted.get('sinks_let_off')}")

for difference in comparison.get("differences", []):
    names = {difference.get("golden"), difference.get("candidate")}
    print(f"equivalence: {title}: differs at {' / '.join(sorted(map(str, names)))} in frame {difference.get('frames')}")
if problems:
    for problem in problems:
        print(f"equivalence: {title}: {problem}")
    print(f"equivalence: {title}: not proved, see {leg}.log")
    sys.exit(1)
stores = counted["stores"]
print(f"equivalence: {title}: proved, {compared} compare points ({outputs} outputs, {macro_inputs} macro inputs, "
      f"{compared - outputs - macro_inputs} library cell pins), none unproved; "
      f"{stores[0]} registers and latches in the RTL, {stores[1]} in the netlist, {report['resources']['wall_s']:.0f} s")
PY
}

# Register bits of the netlist whose name the frozen reference lacks: state of the new RTL alone
python3 - <<'PY'
import re
from collections import Counter

names = set()
for line in open("in/frozen.v"):
    match = re.match(r"\s*(?:wire|reg)\s+(?:\[[^\]]*\]\s+)?\\?(\S+)\s*;", line)
    if match:
        names.add(match.group(1))
extra = Counter()
for line in open("in/net.removed"):
    fields = line.rstrip("\n").split("\t")
    if line.startswith("#") or len(fields) < 2 or fields[1] != "kept":
        continue
    register = re.sub(r"\[\d+\]$", "", fields[0])
    if register not in names:
        extra[register] += 1
print(f"equivalence: {sum(extra.values())} register bits of the netlist have no counterpart in the frozen RTL")
for register, bits in sorted(extra.items()):
    print(f"  {register} ({bits} bits)")
PY

# the netlist against the new RTL, with test mode free
job new new "{scan_en: 0}"
status=0
eqcheck --config new.yaml > new.out 2>&1 || status=$?
check new "$status" "netlist against the new RTL"

# the netlist against the frozen RTL, with test mode off
job frozen frozen "{scan_en: 0, test_mode: 0}"
status=0
eqcheck --config frozen.yaml > frozen.out 2>&1 || status=$?
check frozen "$status" "netlist against the frozen RTL, test_mode 0"
echo "equivalence: the new RTL equals the frozen RTL with test_mode 0"
