#!/bin/sh
# Equivalence of a layout netlist with the RTL
set -eu

# Netlist, stages of its synthesis, RTL file list and output folder
netlist=$1
stages=$2
file_list=$3
out=$4
top=cmpr
budget=${EQUIVALENCE_BUDGET:-900}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$out/in"
slow_lib=$(realpath "$SLOW_LIB")
sram_lib=$(realpath "$SRAM_LIB")

# Reference from the RTL, without the scan outputs that the layout rewires
echo "equivalence: reference of $top from $file_list"
gatesyn ref --top "$top" --lib "$slow_lib" --lib "$sram_lib" --threads "$THREADS" \
    --remove-port scan_out -f "$file_list" -o "$out/in/ref.v" --findings "$out/in/findings.txt"

# Netlist without the scan outputs
echo "equivalence: netlist $netlist"
awk '
    /^module / { in_header = 1 }
    in_header && /^ *scan_out,$/ { next }
    in_header && /scan_out\);$/ { print "equivalence: scan_out is the last port, which this script does not take out" > "/dev/stderr"; exit 1 }
    /\);$/ { in_header = 0 }
    /^ *output \[[0-9]+:0\] scan_out;$/ { sub(/output/, "wire"); found = 1 }
    { print }
    END { if (!found) { print "equivalence: no scan_out port in the netlist" > "/dev/stderr"; exit 1 } }
' "$netlist" > "$out/in/net.v"
cp -r "$(realpath "$stages")" "$out/in/stages"

# Where the RTL leaves a value open (an x), the netlist may take any value
# there: the reference's findings decide, and the log names them
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$out/in/findings.txt"; then
    golden_x=dont_care
    echo "equivalence: the RTL leaves values open, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$out/in/findings.txt" | sed 's/^/equivalence:   /'
fi

sed -e "s|@TOP@|$top|g" -e "s|@SLOW_LIB@|$slow_lib|" -e "s|@SRAM_LIB@|$sram_lib|" \
    -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$budget|" -e "s|@GOLDEN_X@|$golden_x|" \
    tools/eqcheck.yaml.in > "$out/job.yaml"

echo "equivalence: eqcheck in $out, at most $budget s"
cd "$out"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAILED, eqcheck exit $status (1 not equal, 2 no answer, 3 to 5 refused)"
    exit 1
fi
echo "equivalence: PASSED"
