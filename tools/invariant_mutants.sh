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

# Patch, the assertions that must fire (instance and name, comma separated),
# and the bench run
CASES="trailer_moved u_framer.a_trailer_held +test=workload
count_restored u_framer.a_trailer_held +test=workload
emit_restart u_rice1.a_emit_reloaded +test=workload
transfer_late u_rice0.g_pair[3].a_pair_held,u_rice0.g_pair[13].a_pair_held +test=workload
channel0_late u_rice0.a_channel0_single,u_rice1.a_channel0_single +test=workload
fill_preset u_rice1.a_position +test=workload"

# Run one patch alone when it is named
ONLY=${1:-}

failures=0
count=0
while read -r name assertions words; do
    if [ -n "$ONLY" ] && [ "$name" != "$ONLY" ]; then
        continue
    fi
    count=$((count + 1))
    echo "invariants: $name, running $words"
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
    missing=""
    for assertion in ${assertions//,/ }; do
        grep -q -F "$assertion" "$folder/run.log" || missing="$missing $assertion"
    done
    if [ $status -ne 0 ] && [ -z "$missing" ]; then
        echo "invariants: $name fires ${assertions//,/ and } (exit $status)"
        for assertion in ${assertions//,/ }; do
            grep -m 1 -F "$assertion" "$folder/run.log"
        done
    else
        echo "invariants: $name FAILED to fire${missing:- its assertions} (exit $status), log $folder/run.log"
        failures=$((failures + 1))
    fi
done <<< "$CASES"

if [ $count -eq 0 ]; then
    echo "invariants: no patch named $ONLY" >&2
    exit 2
fi
if [ $failures -ne 0 ]; then
    echo "invariants: FAIL, $failures of $count patches without their assertions firing"
    exit 1
fi
echo "invariants: PASS, every assertion fired on its patch"
