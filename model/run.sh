#!/bin/sh
# Run the link models

set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
limit=300
mkdir -p "$out"

# Check tools
if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur is not installed (apt-get install -y rumur)"
  exit 1
fi
if ! command -v cc >/dev/null 2>&1; then
  echo "model: no C compiler"
  exit 1
fi
echo "model: $(rumur --version)"

failures=0

# Build and run one model
#   name source settings expected
# settings is a list of CONST=value overrides, expected is "pass" or the
# error text that the run must report.
check() {
  name=$1
  source=$2
  settings=$3
  expected=$4
  echo "model: $name: generating"
  cp "$here/$source" "$out/$name.m"
  for setting in $settings; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: " "$out/$name.m"; then
      echo "model: $name: no constant $key in $source"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$out/$name.m"
  done
  # Search a counterexample with one thread, so that it is a shortest one
  threads=2
  if [ "$expected" != pass ]; then
    threads=1
  fi
  if ! rumur --quiet --threads $threads --deadlock-detection stuck \
      --colour off --output "$out/$name.c" "$out/$name.m"; then
    echo "model: $name: FAIL (rumur)"
    failures=$((failures + 1))
    return
  fi
  echo "model: $name: compiling"
  if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "model: $name: FAIL (compile)"
    failures=$((failures + 1))
    return
  fi
  echo "model: $name: checking, expecting $expected"
  start=$(date +%s)
  timeout $limit "$out/$name" >"$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log")
  reported=$(awk '/error trace for the error/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }' "$out/$name.log")
  summary="$name: ${states:-?} states, ${seconds} s"
  if [ $status -eq 124 ]; then
    echo "model: $summary: FAIL (over $limit s, cut the model down)"
    failures=$((failures + 1))
  elif [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "model: $summary: PASS"
    else
      echo "model: $summary: FAIL ($reported), see $out/$name.log"
      failures=$((failures + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -q "$expected" "$out/$name.log"; then
      echo "model: $summary: PASS (counterexample as expected: $reported)"
    else
      echo "model: $summary: FAIL (expected \"$expected\", got status $status: ${reported:-no error})"
      failures=$((failures + 1))
    fi
  fi
}

# Message model
check link link.m "" pass

# Three firings need a smaller FIFO and no reset to finish in time
check link_three_firings link.m \
  "FIRINGS=3 RESETS=0 PAYLOAD_MAX=2 LANE_DEPTH=1" pass

# Counterexamples that must stay
check link_serializer_kept link.m "SERIALIZER_RESET=false" "credit accounting"
check link_serializer_kept_overflow link.m \
  "SERIALIZER_RESET=false CHECK_ACCOUNTING=false" "serializer FIFO overflow"
check link_plan_queue link.m "FULL_QUEUE_DISCARD=false" "full descriptor queue"
check link_lane_alone link.m "JOINT_ADMISSION=false" "lanes carry different payload counts"

# Pipeline model and its slow variant
check pipeline pipeline.m "" pass
check pipeline_read_register pipeline.m "READ_STAGES=1" "three-cycle credit rule broken"

if [ $failures -ne 0 ]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: all runs as expected"
