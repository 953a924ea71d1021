#!/bin/sh
# Sequential equivalence of a unit with and without one change
set -eu

# Change (a patch on rtl/), wrapper that holds the unit, output folder
patch=$1
wrapper=$2
out=$3
top=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$wrapper" | head -1)
budget=${SURVIVOR_BUDGET:-900}
threads=${THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$out"
mkdir -p "$out/in" "$out/golden" "$out/changed"
out=$(realpath "$out")
slow_lib=$(realpath "$SLOW_LIB")
sram_lib=$(realpath "$SRAM_LIB")

# Copy the RTL twice and apply the change to the second copy
echo "survivor: $patch in $top"
for side in golden changed; do
    sed -e 's|//.*||' rtl/cmpr.f | grep . | while read -r file; do cp "$file" "$out/$side/"; done
    cp "$wrapper" "$out/$side/"
done
(cd "$out/changed" && patch -s -p2 < "$(realpath "$OLDPWD/$patch")")
if diff -q -r "$out/golden" "$out/changed" > /dev/null; then
    echo "survivor: the patch changed nothing"
    exit 1
fi

# Reference of the unit as it stands, and the changed unit synthesized
echo "survivor: reference and changed netlist"
gatesyn ref --top "$top" --lib "$slow_lib" --lib "$sram_lib" --threads "$threads" \
    -o "$out/in/golden.v" --findings "$out/in/golden.findings" "$out"/golden/*.sv
gatesyn --top "$top" --lib "$slow_lib" --lib "$sram_lib" --threads "$threads" --same-polarity \
    --stages "$out/in/stages" -o "$out/in/changed.v" "$out"/changed/*.sv > "$out/synth.log" 2>&1 || {
    tail -5 "$out/synth.log"; echo "survivor: synthesis of the changed unit failed"; exit 5; }

# Both from the same reset, in functional mode
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/changed.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$slow_lib', '$sram_lib']
mode: reset
reset: {reset_n: 0}
reset_cycles: 2
coarse_cells: true
hints: ['in/stages']
golden_x: dont_care
clock: ['clk']
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
JOB

echo "survivor: eqcheck in $out, at most $budget s"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|diagnosis: (no trace|the designs)|Found difference for" run.log | sed 's/^.*\] //' | head -5
case $status in
    0) echo "survivor: EQUIVALENT, the change cannot be seen at the ports of $top" ;;
    1) echo "survivor: NOT EQUIVALENT, the change can be seen at the ports of $top" ;;
    2) echo "survivor: NO ANSWER within the budget" ;;
    *) echo "survivor: eqcheck refused the job or could not run (exit $status)" ;;
esac
exit $status
