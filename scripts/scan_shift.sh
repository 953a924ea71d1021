#!/usr/bin/env bash
# Scan shift check
set -u
cd "$(dirname "$0")/.."

NETLIST=build/cmpr/place/cmpr.v
BUILD=build/scanchk
THREADS=4
SEED=1
MUTANT=none
TRACE_ONLY=0
MACRO=sky130_sram_2kbyte_1rw1r_32x512_8

# Read the options
for word in "$@"; do
    case "$word" in
        --netlist=*) NETLIST=${word#--netlist=} ;;
        --seed=*) SEED=${word#--seed=} ;;
        --macro=*) MACRO=${word#--macro=} ;;
        --trace-only) TRACE_ONLY=1 ;;
        --mutant=cut|--mutant=skip|--mutant=length) MUTANT=${word#--mutant=} ;;
        *) echo "scan: unknown option $word" >&2; exit 2 ;;
    esac
done

for variable in PDK_ROOT FLOW_HOME; do
    if [ -z "${!variable:-}" ]; then
        echo "scan: $variable is not set" >&2
        exit 2
    fi
done
if [ ! -f "$NETLIST" ]; then
    echo "scan: no netlist at $NETLIST; run the flow through placement first" >&2
    exit 1
fi
KIT_CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$MACRO.v

# Work on a copy, so that a flow run beside this one cannot change it
RUN=$BUILD/$(basename "$(dirname "$NETLIST")")
[ "$MUTANT" = cut ] && RUN=$BUILD/cut
[ "$MUTANT" = skip ] && RUN=$BUILD/skip
mkdir -p "$RUN"
if [ "$(realpath "$NETLIST")" != "$(realpath -m "$RUN/cmpr.v")" ]; then
    cp "$NETLIST" "$RUN/cmpr.v"
fi
if ! tail -n 3 "$RUN/cmpr.v" | grep -q endmodule; then
    echo "scan: $NETLIST ends before its endmodule; is the flow still writing it?" >&2
    exit 1
fi
echo "scan: checking a copy of $NETLIST in $RUN"

# Trace the chains: $1 is the folder with cmpr.v
trace() {
    SCAN_MACRO=$MACRO SCAN_NETLIST=$1/cmpr.v SCAN_REPORT=$1/chains.rpt SCAN_ORDER=$1/order.txt \
        openroad -no_splash -no_init -exit -threads $THREADS scripts/scan_shift.tcl > "$1/trace.log" 2>&1
    local status=$?
    grep '^scan:' "$1/trace.log"
    if [ $status -ne 0 ] && ! grep -q 'scan: trace FAIL' "$1/trace.log"; then
        grep -m 5 -i error "$1/trace.log"
    fi
    return $status
}

# Cut chain 3 from its scan input
if [ "$MUTANT" = cut ]; then
    perl -pi -e 's/\(scan_in\[3\]\)/(1\x27b0)/g' "$RUN/cmpr.v"
    if cmp -s "$NETLIST" "$RUN/cmpr.v"; then
        echo "scan: scan_in[3] drives nothing in $NETLIST" >&2
        exit 2
    fi
    echo "scan: mutant, scan_in[3] cut from its chain"
fi

# Feed chain 5's third flop from the chain's input, leaving out the first two
if [ "$MUTANT" = skip ]; then
    if ! trace "$RUN" > /dev/null; then
        echo "scan: the netlist fails the trace before the mutant is made" >&2
        exit 2
    fi
    verilog_name() {
        awk -v chain="$1" -v position="$2" '$1 == chain && $2 == position { print $3 }' "$RUN/order.txt" \
            | sed -e 's/\\\([][]\)/\1/g' -e 's/^/\\/'
    }
    FIRST=$(verilog_name 5 1) THIRD=$(verilog_name 5 3) perl -0pi -e '
        my $source;
        s/(\Q$ENV{FIRST}\E\s+\([^;]*?\.SCD\()([^)]*)\)/$source = $2; "${1}1\x27b0)"/se or exit 3;
        s/(\Q$ENV{THIRD}\E\s+\([^;]*?\.SCD\()[^)]*\)/${1}${source})/s or exit 3;
    ' "$RUN/cmpr.v"
    if [ $? -ne 0 ]; then
        echo "scan: chain 5's flops were not found in the netlist" >&2
        exit 2
    fi
    echo "scan: mutant, chain 5 starts at its third flop"
fi

# Trace the chains through the netlist
echo "== trace"
trace "$RUN"
trace_status=$?

# Build the shift bench, unless the inputs are unchanged
shift_status=0
if [ $TRACE_ONLY -eq 0 ] && [ "$MUTANT" != skip ]; then
    echo "== shift"
    SRAM_MODEL=$BUILD/$MACRO.v
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$KIT_SRAM" > "$SRAM_MODEL"
    if ! grep -q 'parameter VERBOSE = 0 ;' "$SRAM_MODEL"; then
        echo "scan: could not quiet the macro model" >&2
        exit 2
    fi
    FILES="$KIT_CELLS/primitives.v $KIT_CELLS/sky130_fd_sc_hd.v $SRAM_MODEL $RUN/cmpr.v tests/scan/cmpr_scan_tb.sv"
    stamp=$( { verilator --version; cat $FILES; } | sha256sum | cut -d' ' -f1)
    if [ -x "$RUN/obj/sim" ] && [ "$(cat "$RUN/obj/inputs.sha" 2>/dev/null)" = "$stamp" ]; then
        echo "scan: bench up to date in $RUN/obj"
    else
        echo "scan: building the bench in $RUN/obj (about 6 minutes)"
        rm -rf "$RUN/obj"
        if ! verilator --binary --timing -j $THREADS --build-jobs $THREADS \
            --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
            -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top-module cmpr_scan_tb \
            --Mdir "$RUN/obj" -o sim \
            -v "$KIT_CELLS/primitives.v" -v "$KIT_CELLS/sky130_fd_sc_hd.v" -v "$SRAM_MODEL" \
            "$RUN/cmpr.v" tests/scan/cmpr_scan_tb.sv > "$RUN/build.log" 2>&1; then
            grep -m 10 -i error "$RUN/build.log"
            echo "scan: FAIL, the bench did not build"
            exit 1
        fi
        echo "$stamp" > "$RUN/obj/inputs.sha"
    fi

    # Shift with the traced lengths; a broken chain has length -1
    lengths=$(grep -v '^#' "$RUN/chains.rpt" 2>/dev/null | awk '{ printf "+length%d=%d +invert%d=%d ", $1, $2, $1, $3 }')
    LOG=$RUN/shift.log
    if [ "$MUTANT" = length ]; then
        lengths=$(echo "$lengths" | awk '{ for (i = 1; i <= NF; i++) if ($i ~ /^\+length0=/) { split($i, part, "="); $i = "+length0=" part[2] + 1 } print }')
        LOG=$RUN/shift_length.log
        echo "scan: mutant, chain 0's length one more than traced"
    fi
    "$RUN/obj/sim" +verilator+rand+reset+2 +verilator+seed+$SEED +seed=$SEED $lengths > "$LOG" 2>&1
    shift_status=$?
    grep '^scan:\|%Error\|%Fatal' "$LOG" | grep -v 'scan: cycle'
    if [ $shift_status -eq 0 ] && ! grep -q 'scan: shift PASS' "$LOG"; then
        shift_status=1
    fi
fi

# Verdict; a mutant passes when the checks fail on it
case "$MUTANT" in
    none)
        if [ $trace_status -eq 0 ] && [ $shift_status -eq 0 ]; then
            echo "scan: PASS"
            exit 0
        fi
        echo "scan: FAIL (trace exit $trace_status, shift exit $shift_status)"
        exit 1
        ;;
    cut)
        if grep -q 'chain 3: broken' "$RUN/trace.log" && grep -q 'flops are on no chain' "$RUN/trace.log" \
            && grep -q 'scan: ERROR chain 3 has no length' "$RUN/shift.log" && ! grep -q 'scan: chain 3, .* bits back' "$RUN/shift.log"; then
            echo "scan: mutant caught by the trace and the shift"
            exit 0
        fi
        ;;
    skip)
        if grep -q 'differ by [0-9]* flops' "$RUN/trace.log" && grep -q '2 flops are on no chain' "$RUN/trace.log"; then
            echo "scan: mutant caught by the trace"
            exit 0
        fi
        ;;
    length)
        if [ $shift_status -ne 0 ] && grep -q 'scan: ERROR chain 0, .* wrong after' "$LOG"; then
            echo "scan: mutant caught by the shift"
            exit 0
        fi
        ;;
esac
echo "scan: mutant not caught"
exit 1
