#!/usr/bin/env bash
# Each schedule assertion seen to fire on a copy of the RTL that breaks it
set -u
cd "$(dirname "$0")/.."

BUILD=build/invariants
THREADS=${THREADS:-4}
if [ -z "${PDK_ROOT:-}" ] || ! command -v poppy > /dev/null; then
    echo "invariants: PDK_ROOT or poppy is missing" >&2
    exit 2
fi
KIT_CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
TOP=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# Patch, the assertion that must fire, and the bench run
CASES="trailer_moved a_trailer_held +test=workload
count_restored a_trailer_held +test=workload
emit_restart a_emit_reloaded +test=workload
channel0_late a_channel0_single +test=workload"

failures=0
while read -r name assertion words; do
    folder=$BUILD/$name
    rm -rf "$folder"
    mkdir -p "$folder/rtl"
    cp rtl/*.sv "$folder/rtl/"
    if ! patch -s -d "$folder" -p1 < "tests/mutants/$name.patch"; then
        echo "invariants: $name does not apply"
        failures=$((failures + 1))
        continue
    fi
    python3 - "$folder" "$KIT_CELLS" "$SRAM_MODEL" <<'PYTHON' || exit 2
import json, sys
folder, cells, sram = sys.argv[1:]
design = json.load(open("design.json"))
with open(f"{folder}/files.f", "w") as out:
    out.write("--timescale 1ns/1ps\n-DFUNCTIONAL\n-DUNIT_DELAY=\n")
    out.write(f"-v {cells}/primitives.v\n-v {cells}/sky130_fd_sc_hd.v\n-v {sram}\n")
    for name in design["files"]:
        out.write(name.replace("rtl/", f"{folder}/rtl/", 1) + "\n")
    for name in design["bench"]["files"]:
        out.write(name + "\n")
PYTHON
    # shellcheck disable=SC2086
    poppy sim -f "$folder/files.f" --top "$TOP" --seed 1 --threads "$THREADS" --build-threads "$THREADS" \
        $words > "$folder/run.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q "$assertion" "$folder/run.log"; then
        echo "invariants: $name fires $assertion (exit $status)"
        grep -m 1 "$assertion" "$folder/run.log"
    else
        echo "invariants: $name FAILED to fire $assertion (exit $status), log $folder/run.log"
        failures=$((failures + 1))
    fi
done <<< "$CASES"

if [ $failures -ne 0 ]; then
    echo "invariants: FAIL, $failures of 4 patches without their assertion firing"
    exit 1
fi
echo "invariants: PASS, every assertion fired on its patch"
