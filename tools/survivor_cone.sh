#!/bin/sh
# Combinational equivalence of a cone with and without one change
set -eu

# Change (a patch on rtl/), wrapper that holds the cone, output folder
patch=$(realpath "$1")
wrapper=$2
out=$3
top=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$wrapper" | head -1)
rtl=$(sed -n 's|^+++ b/||p' "$patch" | head -1)
cone=$(realpath "${wrapper%.sv}.py")
budget=${SURVIVOR_BUDGET:-900}
threads=${THREADS:-4}

# Exit 1 means a difference, so a step that fails before the verdict exits 3
trap '[ $? -ne 1 ] || [ -n "${verdict:-}" ] || exit 3' EXIT

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$out"
mkdir -p "$out/in" "$out/golden" "$out/changed"
out=$(realpath "$out")
slow_lib=$(realpath "$SLOW_LIB")

# Copy the changed file twice and apply the change to the second copy
echo "survivor: $1 in $top, cone of $rtl"
for side in golden changed; do
    cp "$rtl" "$wrapper" "$out/$side/"
done
(cd "$out/changed" && patch -s -p2 < "$patch") || {
    echo "survivor: the patch does not apply"; exit 3; }
if cmp -s "$out/golden/$(basename "$rtl")" "$out/changed/$(basename "$rtl")"; then
    echo "survivor: the patch changed nothing"
    exit 3
fi

# Cut the cone out of each copy
for side in golden changed; do
    (cd "$out" && python3 "$cone" "$side/$(basename "$rtl")" "$side/$top.svh")
done

# Reference of the cone as it stands, and the changed cone synthesized
echo "survivor: reference and changed netlist"
gatesyn ref --top "$top" --lib "$slow_lib" --threads "$threads" -I "$out/golden" \
    -o "$out/in/golden.v" --findings "$out/in/golden.findings" "$out/golden/$(basename "$wrapper")"
if grep -q -E '^(x|z|undriven|latch|full_case|parallel_case) ' "$out/in/golden.findings"; then
    grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' "$out/in/golden.findings"
    echo "survivor: the reference of the cone is not plain logic"
    exit 4
fi
gatesyn --top "$top" --lib "$slow_lib" --threads "$threads" --same-polarity -I "$out/changed" \
    --stages "$out/in/stages" -o "$out/in/changed.v" "$out/changed/$(basename "$wrapper")" > "$out/synth.log" 2>&1 || {
    tail -5 "$out/synth.log"; echo "survivor: synthesis of the changed cone failed"; exit 5; }

# A cone has no register, so every output is compared for every input
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/changed.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$slow_lib']
mode: strict
golden_x: free
coarse_cells: true
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
JOB

echo "survivor: eqcheck in $out, at most $budget s"
cd "$out"
status=0
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1 || status=$?
verdict=$status
grep -E "Verdict|diagnosis: (no trace|the designs|points that differ)|Found difference for" run.log |
    sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | head -6
echo "survivor: eqcheck took $(($(date +%s) - start)) s"
case $status in
    0) echo "survivor: EQUIVALENT, the change cannot be seen at the outputs of $top" ;;
    1) echo "survivor: NOT EQUIVALENT, the change can be seen at the outputs of $top" ;;
    2) echo "survivor: NO ANSWER within the budget" ;;
    *) echo "survivor: eqcheck refused the job or could not run (exit $status)" ;;
esac
exit $status
