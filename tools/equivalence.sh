#!/bin/bash
# Proves a layout netlist equal to the RTL, with scan held off and the scan outputs left out.
# Usage: equivalence.sh NETLIST STAGES_DIR WORK_DIR, or equivalence.sh --rtl FROZEN_DIR NEW_DIR WORK_DIR
set -euo pipefail
if [ "${1:-}" = --rtl ]; then
    shift
    exec "$(dirname "$0")/equivalence_rtl.sh" "$@"
fi
netlist=$1
stages=$2
work=$(realpath -m "$3")

# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"
libs=()
for lib in $STD_LIB $MACRO_LIBS; do
    cp "$(realpath "$lib")" "$work/in/"
    libs+=("'in/$(basename "$lib")'")
done

lib_args=()
for lib in $STD_LIB $MACRO_LIBS; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$DESIGN" "${lib_args[@]}" --remove-port scan_out --threads "$THREADS" \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" $RTL_FILES

# Both resets start the comparison, since registers without a reset may power up apart. An x of
# the RTL (a read past the end of an array) may take any value in the netlist.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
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
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 2400
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
    echo "equivalence: not proved (exit $status), see $work/eqcheck.log"
    exit 1
fi
echo "equivalence: proved"
