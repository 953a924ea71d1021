#!/usr/bin/env bash
# Front-end unit benches
set -u
cd "$(dirname "$0")/../.."

BUILD=build/rtl_front
JOBS=2
QUICK=0
MUTANTS=0

# Read the options: one run of each bench, and broken RTL that each bench must fail on
for word in "$@"; do
    case "$word" in
        --quick) QUICK=1 ;;
        --mutants) MUTANTS=1 ;;
        *) echo "run_front: unknown option $word" >&2; exit 2 ;;
    esac
done

if [ -z "${PDK_ROOT:-}" ]; then
    echo "run_front: PDK_ROOT is not set" >&2
    exit 2
fi
KIT_CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$BUILD/models"

# The macro model prints every access. Run a copy with VERBOSE set to 0.
SRAM_MODEL=$BUILD/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$KIT_SRAM" > "$SRAM_MODEL"
if ! grep -q 'parameter VERBOSE = 0 ;' "$SRAM_MODEL"; then
    echo "run_front: could not quiet the macro model" >&2
    exit 2
fi

# Lint waivers for the kit's models only
WAIVERS=$BUILD/models/kit_models.vlt
cat > "$WAIVERS" <<EOF
\`verilator_config
lint_off -file "*/sky130_sram_2kbyte_1rw1r_32x512_8.v"
lint_off -file "*/sky130_fd_sc_hd.v"
lint_off -file "*/primitives.v"
EOF

SIM_OPTIONS="--timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY="
CELL_MODELS="-v $KIT_CELLS/primitives.v -v $KIT_CELLS/sky130_fd_sc_hd.v"

passed=0
failed=0

pass() {
    passed=$((passed + 1))
    echo "PASS $1"
}

fail() {
    failed=$((failed + 1))
    echo "FAIL $1"
}

# Lint one top with every warning
lint() {
    local name=$1
    shift
    echo "lint $name"
    if verilator --lint-only -Wall $SIM_OPTIONS --top-module "$name" "$WAIVERS" "$@" \
        > "$BUILD/lint_$name.log" 2>&1; then
        pass "lint $name"
    else
        sed -n 1,20p "$BUILD/lint_$name.log"
        fail "lint $name"
    fi
}

# Build a bench: name, top, parameters, then files. The file list is also
# written to files.f for other simulators.
build() {
    local name=$1 top=$2 parameters=$3
    shift 3
    local folder=$BUILD/$name
    mkdir -p "$folder"
    {
        echo "$SIM_OPTIONS"
        for parameter in $parameters; do
            echo "-G$parameter"
        done
        for file in "$@"; do
            echo "$file"
        done
    } > "$folder/files.f"
    echo "build $name"
    if verilator --binary --timing -j $JOBS -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
        --Mdir "$folder/obj" -o sim -f "$folder/files.f" > "$folder/build.log" 2>&1; then
        return 0
    fi
    grep -m 10 -i error "$folder/build.log"
    return 1
}

# Run a built bench: name, label, plusargs. Passes on BENCH PASS as the last
# line of the bench's own output.
run() {
    local name=$1 label=$2
    shift 2
    local log=$BUILD/$name/$label.log
    echo "run $name $label"
    "$BUILD/$name/obj/sim" "$@" > "$log" 2>&1
    local status=$?
    grep -v '^- ' "$log" | grep -v '^\[' | sed 's/^/    /' | tail -n 12
    if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -n 1)" = "BENCH PASS" ]; then
        pass "$name $label"
    else
        fail "$name $label"
    fi
}

bench() {
    local name=$1 top=$2 parameters=$3
    shift 3
    if build "$name" "$top" "$parameters" "$@"; then
        return 0
    fi
    fail "build $name"
    return 1
}

RTL=rtl
unit_files() {
    case $1 in
        regs) echo "$RTL/cmpr_regs.sv tests/unit/front_regs_tb.sv" ;;
        ingress) echo "$RTL/cmpr_ingress.sv $RTL/cmpr_regs.sv tests/unit/front_ingress_tb.sv" ;;
        linestore) echo "$SRAM_MODEL $RTL/cmpr_sram.sv $RTL/cmpr_read_group.sv $RTL/cmpr_linestore.sv tests/unit/front_linestore_tb.sv" ;;
        predictor) echo "$CELL_MODELS tests/unit/front_model_pkg.sv $RTL/cmpr_clock_gate.sv $RTL/cmpr_predictor.sv tests/unit/front_predictor_tb.sv" ;;
    esac
}

echo "== lint"
lint cmpr_regs rtl/cmpr_regs.sv
lint cmpr_ingress rtl/cmpr_ingress.sv
lint cmpr_read_group rtl/cmpr_read_group.sv
lint cmpr_sram "$SRAM_MODEL" rtl/cmpr_sram.sv
lint cmpr_linestore "$SRAM_MODEL" rtl/cmpr_sram.sv rtl/cmpr_read_group.sv rtl/cmpr_linestore.sv
lint cmpr_clock_gate $CELL_MODELS rtl/cmpr_clock_gate.sv
lint cmpr_predictor $CELL_MODELS rtl/cmpr_clock_gate.sv rtl/cmpr_predictor.sv

TOP_READY=1
for file in $(cat rtl/cmpr.f); do
    [ -f "$file" ] || TOP_READY=0
done
if [ $TOP_READY -eq 1 ]; then
    lint cmpr $CELL_MODELS "$SRAM_MODEL" $(cat rtl/cmpr.f)
else
    echo "lint cmpr skipped: the back-end files are not all in rtl/"
fi

echo "== unit benches"
if bench regs front_regs_tb "RICE_BLOCK=8" $(unit_files regs); then
    run regs block8
fi

for block in 8 6 10; do
    if bench ingress_b$block front_ingress_tb "RICE_BLOCK=$block" $(unit_files ingress); then
        run ingress_b$block seed1 +packets=60000
        if [ $QUICK -eq 0 ] && [ $block -eq 8 ]; then
            run ingress_b$block seed2 +packets=100000 +seed=2
        fi
    fi
    [ $QUICK -eq 1 ] && break
done

if bench linestore front_linestore_tb "" $(unit_files linestore); then
    for seed in 1 2 3; do
        run linestore seed$seed +seed=$seed
        [ $QUICK -eq 1 ] && break
    done
fi

for block in 8 6 10; do
    if bench predictor_b$block front_predictor_tb "RICE_BLOCK=$block" $(unit_files predictor); then
        run predictor_b$block seed1
        if [ $QUICK -eq 0 ] && [ $block -eq 8 ]; then
            run predictor_b$block seed2 +firings=40 +seed=2
        fi
    fi
    [ $QUICK -eq 1 ] && break
done

if [ $TOP_READY -eq 1 ]; then
    echo "== top smoke run"
    if bench top front_top_tb "RICE_BLOCK=8" $CELL_MODELS "$SRAM_MODEL" $(cat rtl/cmpr.f) tests/unit/front_top_tb.sv; then
        run top smoke
    fi
fi

# Each mutant: bench, file, original text, broken text (every occurrence)
MUTANT_LIST=(
    "ingress~cmpr_ingress.sv~9'(GAP_MIN - 1)~9'(GAP_MIN - 2)"
    "ingress~cmpr_ingress.sv~(is_sample && !start && !in_order && (state == FIRING))~1'b0"
    "ingress~cmpr_ingress.sv~port_valid <= 1'b0;~port_valid <= smp_valid;"
    "ingress~cmpr_ingress.sv~status_request <= status_pending;~status_request <= port_valid && (kind == KIND_STATUS);"
    "regs~cmpr_regs.sv~(write_data <= MAX_LENGTH)~(write_data < MAX_LENGTH)"
    "regs~cmpr_regs.sv~ && (counter[i] != 16'hffff)~"
    "regs~cmpr_regs.sv~if (!reset_n || clear_counters) begin~if (!reset_n) begin"
    "linestore~cmpr_linestore.sv~(arrived.phase == 2'd0) ? word[29:20] : word[19:10]~(arrived.phase == 2'd0) ? word[19:10] : word[29:20]"
    "linestore~cmpr_linestore.sv~assign flush_write = flush_busy~assign flush_write = 1'b0"
    "linestore~cmpr_linestore.sv~end else if (fire_end && !discarded) begin~end else if (fire_end) begin"
    "linestore~cmpr_linestore.sv~(c < 32'(fire_beats[3:0]))~(c <= 32'(fire_beats[3:0]))"
    "linestore~cmpr_sram.sv~!select || scan_en~!select"
    "predictor~cmpr_predictor.sv~d_sums[0] <= d_sums[1]~d_sums[0] < d_sums[1]"
    "predictor~cmpr_predictor.sv~10'(mean_sum >> 1)~10'((mean_sum + 11'd1) >> 1)"
    "predictor~cmpr_predictor.sv~c_known ? old_sums~1'b1 ? old_sums"
    "predictor~cmpr_predictor.sv~residuals(a_sample1, a_sample0~residuals(a_sample1, a_previous_sample"
    "predictor~cmpr_predictor.sv~a_position <= line_start ? 4'd0 : state_position~a_position <= state_position"
    "predictor~cmpr_predictor.sv~res_flush <= c_end;~res_flush <= b_end;"
)

if [ $MUTANTS -eq 1 ]; then
    echo "== mutants, each must fail its bench"
    number=0
    for entry in "${MUTANT_LIST[@]}"; do
        number=$((number + 1))
        IFS='~' read -r target file original broken <<< "$entry"
        folder=$BUILD/mutant$number
        rm -rf "$folder"
        mkdir -p "$folder/rtl"
        cp rtl/*.sv "$folder/rtl/"
        ORIGINAL="$original" BROKEN="$broken" perl -0pi -e 's/\Q$ENV{ORIGINAL}\E/$ENV{BROKEN}/g or exit 3' \
            "$folder/rtl/$file"
        if [ $? -ne 0 ] || cmp -s "rtl/$file" "$folder/rtl/$file"; then
            fail "mutant $number did not apply to $file"
            continue
        fi
        echo "mutant $number: $file, $original -> $broken"
        RTL=$folder/rtl
        parameters="RICE_BLOCK=8"
        [ "$target" = linestore ] && parameters=""
        if build "mutant$number" "front_${target}_tb" "$parameters" $(unit_files "$target"); then
            "$BUILD/mutant$number/obj/sim" +packets=20000 > "$folder/run.log" 2>&1
            if grep -q 'BENCH PASS' "$folder/run.log" && ! grep -q 'BENCH FAIL' "$folder/run.log"; then
                fail "mutant $number survived front_${target}_tb"
            else
                grep -m 2 '^ERROR' "$folder/run.log" | sed 's/^/    /'
                pass "mutant $number caught by front_${target}_tb"
            fi
        else
            fail "mutant $number did not build"
        fi
        RTL=rtl
    done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
