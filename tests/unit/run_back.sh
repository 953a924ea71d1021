#!/bin/sh
# Back-end unit benches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
unit=$root/tests/unit
build=${BACK_BUILD:-$root/build/rtl_back}
seed=${SEED:-1}
blocks=${BLOCKS:-"10 8 6"}
jobs=2

mkdir -p "$build"
failures=0

# Take the clock gate cell model from the PDK at run time
cells=$build/kit_cells.v
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
prepare_cells() {
  if [ ! -f "$kit/sky130_fd_sc_hd.v" ]; then
    echo "run_back: no cell models under $kit"
    exit 1
  fi
  verilator -E -P -DFUNCTIONAL -DUNIT_DELAY= "$kit/sky130_fd_sc_hd.v" 2>/dev/null |
    awk '/^module sky130_fd_sc_hd__sdlclkp_1 /{p=1} p{print} /^endmodule/{p=0}' >"$cells"
  verilator -E -P "$kit/primitives.v" 2>/dev/null |
    awk '/^primitive sky130_fd_sc_hd__udp_dlatch\$P \(/{p=1} p{print} /^endprimitive/{p=0}' >>"$cells"
  if ! grep -q '^endmodule' "$cells" || ! grep -q '^endprimitive' "$cells"; then
    echo "run_back: could not take the clock gate model from the PDK"
    exit 1
  fi
}

# Files of each bench, RTL directory first
files() {
  dir=$1
  case $2 in
    crc) echo "$dir/cmpr_crc32.sv $unit/crc_tb.sv" ;;
    packer) echo "$dir/cmpr_packer.sv $unit/packer_tb.sv" ;;
    rice) echo "$cells $dir/cmpr_clock_gate.sv $dir/cmpr_rice.sv $dir/cmpr_packer.sv $unit/rice_tb.sv" ;;
    framer) echo "$dir/cmpr_crc32.sv $dir/cmpr_framer.sv $unit/framer_tb.sv" ;;
  esac
}

# Build and run one bench; returns the run's status
#   run_bench RTLDIR BENCH BLOCK TAG
run_bench() {
  dir=$1
  bench=$2
  block=$3
  tag=$4
  work=$build/$tag
  mkdir -p "$work"
  list=$(files "$dir" "$bench")
  parameter=""
  if [ "$bench" = rice ] || [ "$bench" = framer ]; then
    parameter="-GRICE_BLOCK=$block"
  fi
  echo "run_back: $tag: building with Verilator"
  if ! verilator --binary --timing --assert -j $jobs -Wno-fatal -Wno-lint -Wno-style \
      $parameter --top-module "${bench}_tb" -Mdir "$work/obj" $list \
      >"$work/build.log" 2>&1; then
    echo "run_back: $tag: build failed, see $work/build.log"
    return 2
  fi
  echo "run_back: $tag: running"
  "$work/obj/V${bench}_tb" +verilator+seed+$seed >"$work/run.log" 2>&1
  status=$?
  grep -E 'PASS|FAIL|ERROR|worst|firing|stream|case|check' "$work/run.log" | head -40 | sed "s/^/  /"
  if [ $status -ne 0 ] || ! grep -q 'PASS' "$work/run.log"; then
    status=1
  fi
  # Run the bench again in a second simulator when one is named. It is called
  # as CMD FILELIST TOP SEED and must exit non-zero on a failure.
  if [ -n "${UNIT_SIMULATOR:-}" ]; then
    echo "$list" | tr ' ' '\n' >"$work/files.f"
    echo "run_back: $tag: running in the second simulator"
    $UNIT_SIMULATOR "$work/files.f" "${bench}_tb" "$seed" >"$work/run2.log" 2>&1
    status2=$?
    tail -3 "$work/run2.log" | sed "s/^/  /"
    if [ $status2 -ne 0 ] || ! grep -q 'PASS' "$work/run2.log"; then
      status=1
    fi
  fi
  return $status
}

# Lint every unit
lint() {
  echo "run_back: lint"
  for module in cmpr_crc32 cmpr_packer cmpr_rice cmpr_framer; do
    if [ ! -f "$rtl/$module.sv" ]; then
      echo "run_back: lint $module: FAIL (missing)"
      failures=$((failures + 1))
      continue
    fi
    extra=""
    case $module in
      cmpr_rice) extra="$rtl/cmpr_clock_gate.sv $cells" ;;
      cmpr_framer) extra="$rtl/cmpr_crc32.sv" ;;
    esac
    if verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $module $extra "$rtl/$module.sv" \
        >"$build/lint_$module.log" 2>&1; then
      echo "run_back: lint $module: clean"
    else
      echo "run_back: lint $module: FAIL"
      grep -E '%(Warning|Error)' "$build/lint_$module.log" | head -10 | sed "s/^/  /"
      failures=$((failures + 1))
    fi
  done
}

# Break one copy of the RTL and expect its bench to fail
#   mutant NAME FILE BENCH SED
mutant() {
  name=$1
  file=$2
  bench=$3
  expression=$4
  dir=$build/mutants/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$rtl"/*.sv "$dir/"
  sed -i "$expression" "$dir/$file"
  if cmp -s "$rtl/$file" "$dir/$file"; then
    echo "run_back: mutant $name: FAIL (the edit matched nothing)"
    failures=$((failures + 1))
    return
  fi
  if run_bench "$dir" "$bench" 8 "mutant_$name" >"$build/mutant_$name.log" 2>&1; then
    echo "run_back: mutant $name: FAIL (the bench passed a broken design)"
    failures=$((failures + 1))
  else
    echo "run_back: mutant $name: caught"
    grep -m 3 -E 'ERROR|FAIL|Assertion' "$build/mutant_$name.log" | sed "s/^/  /"
  fi
}

prepare_cells

# Every broken copy must be caught by its bench
if [ "${1:-}" = mutants ]; then
  mutant crc_polynomial cmpr_crc32.sv crc 's/32.hEDB88320/32'"'"'h04C11DB7/'
  mutant packer_fill cmpr_packer.sv packer 's/fill <= total\[4:0\];/fill <= total[4:0] + 5'"'"'d1;/'
  mutant packer_pad cmpr_packer.sv packer 's/pad <= chunk_last \&\& full/pad <= 1'"'"'b0 \&\& full/'
  mutant rice_tie cmpr_rice.sv rice 's/(total\[j\] <= total\[k\])/(total[j] < total[k])/'
  mutant rice_raw cmpr_rice.sv rice 's/code_length_next = 4'"'"'d10;/code_length_next = 4'"'"'d9;/'
  mutant rice_last cmpr_rice.sv rice 's/item_last <= stream_end;/item_last <= 1'"'"'b0;/'
  mutant rice_order cmpr_rice.sv rice 's/pointer <= pointer + 4'"'"'d1;/pointer <= pointer - 4'"'"'d1;/'
  mutant framer_credit cmpr_framer.sv framer 's/has_word \&\& (credits\[l\] != 4'"'"'d0)/has_word \&\& (credits[l] > 4'"'"'d1)/'
  mutant framer_credit_zero cmpr_framer.sv framer 's/(credits\[l\] != SERIAL_DEPTH))/(credits[l] != SERIAL_DEPTH) \&\& (credits[l] != 4'"'"'d0))/'
  mutant framer_joint cmpr_framer.sv framer 's/assign fits = (fifo_full == '"'"'0);/assign fits = !fifo_full[0];/'
  mutant framer_crc cmpr_framer.sv framer 's/crc_data = trailer_word;/crc_data = in_word;/'
  mutant framer_order cmpr_framer.sv framer 's/assign status_ready = status_queued \&\& (status_position == head\[0\]);/assign status_ready = status_queued;/'
  mutant framer_queue cmpr_framer.sv framer 's/((lane0_used + {2'"'"'b0, waiting_status}) < QUEUE_DEPTH)/(lane0_used < QUEUE_DEPTH)/'
  mutant framer_snapshot cmpr_framer.sv framer 's/^    if (send_state\[0\] == SEND_SNAPSHOT) begin$/    if (send_state[0] == SEND_STATUS \&\& status_index == 4'"'"'d0) begin/'
  echo "run_back: mutants done, $failures failures"
  [ $failures -eq 0 ]
  exit $?
fi

lint
benches=${*:-"crc packer rice framer"}
for bench in $benches; do
  case $bench in
    rice) list=$blocks ;;
    framer) list="10 8" ;;
    *) list=8 ;;
  esac
  for block in $list; do
    if run_bench "$rtl" "$bench" "$block" "${bench}_b$block"; then
      echo "run_back: ${bench} (B = $block): PASS"
    else
      echo "run_back: ${bench} (B = $block): FAIL"
      failures=$((failures + 1))
    fi
  done
done
echo "run_back: $failures failures"
[ $failures -eq 0 ]
