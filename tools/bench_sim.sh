#!/usr/bin/env bash
# Testbench runs in the simulator
set -u
cd "$(dirname "$0")/.."

BUILD=build/benchsim
THREADS=4
ONLY=""
DESIGN=design.json

# Read the options
for word in "$@"; do
    case "$word" in
        --only=*) ONLY=${word#--only=} ;;
        --threads=*) THREADS=${word#--threads=} ;;
        --source=*) DESIGN=${word#--source=}/design.json ;;
        --build=*) BUILD=${word#--build=} ;;
        *) echo "benchsim: unknown option $word" >&2; exit 2 ;;
    esac
done

if [ -z "${PDK_ROOT:-}" ]; then
    echo "benchsim: PDK_ROOT is not set" >&2
    exit 2
fi
if ! command -v poppy > /dev/null; then
    echo "benchsim: poppy is not on PATH" >&2
    exit 2
fi
KIT_CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$BUILD"

# List the sources and runs of design.json
FILES=$BUILD/files.f
RUNS=$BUILD/runs.txt
python3 - "$DESIGN" "$FILES" "$RUNS" "$KIT_CELLS" "$SRAM_MODEL" <<'PYTHON' || exit 2
import json, sys
source, files, runs, cells, sram = sys.argv[1:]
design = json.load(open(source))
bench = design["bench"]
with open(files, "w") as out:
    out.write("--timescale 1ns/1ps\n-DFUNCTIONAL\n-DUNIT_DELAY=\n")
    out.write(f"-v {cells}/primitives.v\n-v {cells}/sky130_fd_sc_hd.v\n-v {sram}\n")
    for name in design["files"] + bench["files"]:
        out.write(name + "\n")
with open(runs, "w") as out:
    for words in bench["plusargs"]:
        out.write(words + "\n")
PYTHON
TOP=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$DESIGN")

# Run each case in four states
failures=0
count=0
index=0
while read -r words; do
    index=$((index + 1))
    [ -n "$words" ] || continue
    if [ -n "$ONLY" ] && [[ "$words" != *"$ONLY"* ]]; then
        continue
    fi
    count=$((count + 1))
    log=$BUILD/run_$index.log
    started=$(date +%s)
    # shellcheck disable=SC2086
    poppy sim -f "$FILES" --top "$TOP" --seed "$index" --threads "$THREADS" --build-threads "$THREADS" \
        $words > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - started ))
    if [ $status -eq 0 ] && grep -q "BENCH PASS" "$log"; then
        echo "benchsim: $words PASS in $seconds s"
    else
        echo "benchsim: $words FAIL (exit $status) in $seconds s, log $log"
        grep -m 5 -E "rror|FAIL" "$log"
        failures=$((failures + 1))
    fi
done < "$RUNS"

if [ $count -eq 0 ]; then
    echo "benchsim: FAIL, no run was selected"
    exit 1
fi
if [ $failures -ne 0 ]; then
    echo "benchsim: FAIL, $failures of $count runs failed"
    exit 1
fi
echo "benchsim: PASS, $count runs"
