#!/usr/bin/env bash
# Four-state reset run
set -u
cd "$(dirname "$0")/.."

BUILD=build/ownchecks/fourstate
SEED=1
THREADS=4
MUTANT=0
SOURCE_RTL=rtl
MACRO=sky130_sram_2kbyte_1rw1r_32x512_8

# Read the options
for word in "$@"; do
    case "$word" in
        --seed=*) SEED=${word#--seed=} ;;
        --mutant) MUTANT=1 ;;
        --source=*) SOURCE_RTL=${word#--source=}/rtl ;;
        --build=*) BUILD=${word#--build=} ;;
        --macro=*) MACRO=${word#--macro=} ;;
        *) echo "fourstate: unknown option $word" >&2; exit 2 ;;
    esac
done

if [ -z "${PDK_ROOT:-}" ]; then
    echo "fourstate: PDK_ROOT is not set" >&2
    exit 2
fi
if ! command -v poppy > /dev/null; then
    echo "fourstate: poppy is not on PATH" >&2
    exit 2
fi
KIT_CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$MACRO.v
mkdir -p "$BUILD"

# Quiet the macro model in a run-time copy
SRAM_MODEL=$BUILD/$MACRO.v
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$KIT_SRAM" > "$SRAM_MODEL"
if ! grep -q 'parameter VERBOSE = 0 ;' "$SRAM_MODEL"; then
    echo "fourstate: could not quiet the macro model" >&2
    exit 2
fi

# Take the RTL as it is, or a copy in which lane 0's valid flop has no reset
RTL=$SOURCE_RTL
RUN=$BUILD/rtl
if [ $MUTANT -eq 1 ]; then
    RUN=$BUILD/mutant
    RTL=$RUN/rtl
    rm -rf "$RTL"
    mkdir -p "$RTL"
    cp "$SOURCE_RTL"/*.sv "$RTL/"
    perl -0pi -e 's/lane_valid\[l\] <= 1\x27b0;/if (l != 0) lane_valid[l] <= 1\x27b0;/ or exit 3' \
        "$RTL/cmpr_framer.sv"
    if [ $? -ne 0 ] || cmp -s "$SOURCE_RTL/cmpr_framer.sv" "$RTL/cmpr_framer.sv"; then
        echo "fourstate: the lane valid reset was not found in cmpr_framer.sv" >&2
        exit 2
    fi
    echo "fourstate: mutant, lane0_valid's flop loses its reset ($RTL/cmpr_framer.sv)"
fi
mkdir -p "$RUN"

# File list: cell models, macro model, RTL, bench
FILES=$RUN/files.f
{
    echo "--timescale 1ns/1ps"
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    echo "-v $KIT_CELLS/primitives.v"
    echo "-v $KIT_CELLS/sky130_fd_sc_hd.v"
    echo "-v $SRAM_MODEL"
    sed -e 's|//.*||' "$SOURCE_RTL/cmpr.f" | grep . | sed "s|^rtl/|$RTL/|"
    echo "tests/fourstate/cmpr_fourstate_tb.sv"
} > "$FILES"

# Run the bench; the simulator exits 1 on an error of the bench
LOG=$RUN/run.log
echo "fourstate: simulating $RTL with seed $SEED, log in $LOG"
poppy sim -f "$FILES" --top cmpr_fourstate_tb --seed "$SEED" --threads $THREADS --build-threads $THREADS \
    +seed="$SEED" > "$LOG" 2>&1
status=$?
grep -E 'fourstate:|rror' "$LOG" | head -n 40
verdict=$(grep -E 'fourstate: bench (PASS|FAIL)' "$LOG" | tail -n 1)

if [ $MUTANT -eq 0 ]; then
    if [ $status -eq 0 ] && [ "$verdict" = "fourstate: bench PASS" ]; then
        echo "fourstate: PASS"
        exit 0
    fi
    echo "fourstate: FAIL (simulator exit $status)"
    exit 1
fi

# The mutant must fail on an unknown lane control
if [ $status -ne 0 ] && grep -q 'unknown control output' "$LOG"; then
    echo "fourstate: mutant caught"
    exit 0
fi
echo "fourstate: mutant not caught (simulator exit $status)"
exit 1
