#!/usr/bin/env bash
# Mutants of stepping A1's credit overflow flags
set -u
cd "$(dirname "$0")/.."

SOURCE=build/cmpr_a1/src
BUILD=build/a1_mutants
THREADS=4

if [ $# -gt 0 ]; then
    PATCHES=("$@")
else
    PATCHES=(eco/a1/mutants/*.patch)
fi
if [ ! -f "$SOURCE/design.json" ]; then
    echo "a1-mutants: $SOURCE/design.json is missing, run make a1-src first"
    exit 1
fi
mkdir -p "$BUILD"

# Copy the A1 sources into a folder of BUILD and point their design description at the copy
copy_source() {
    local folder=$1
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r "$SOURCE/rtl" "$SOURCE/tb" "$SOURCE/design.json" "$folder/"
    sed -i "s|$SOURCE/|$folder/|g" "$folder/design.json"
}

# Run the bench on a copy: 0 every run passed, 1 a run failed, 2 a run could not be made
run_bench() {
    local folder=$1
    shift
    tools/bench_sim.sh --source="$folder" --build="$folder/sim" --threads=$THREADS "$@" > "$folder/sim.log" 2>&1
    local status=$?
    grep -E '^benchsim: .*(PASS|FAIL)' "$folder/sim.log" | sed 's/^benchsim: /    /'
    if [ $status -eq 0 ]; then
        return 0
    fi
    for log in "$folder"/sim/run_*.log; do
        if [ -f "$log" ] && ! grep -q -E 'BENCH (PASS|FAIL)' "$log"; then
            echo "    no verdict of the bench in $log"
            return 2
        fi
    done
    if ! grep -q -E '^benchsim: .* FAIL' "$folder/sim.log"; then
        return 2
    fi
    return 1
}

# The unchanged copy must pass, or no mutant can be judged
echo "a1-mutants: every run on $SOURCE unchanged"
copy_source "$BUILD/unchanged"
if ! run_bench "$BUILD/unchanged"; then
    echo "a1-mutants: FAIL, the bench does not pass on the unchanged sources ($BUILD/unchanged/sim.log)"
    exit 1
fi

killed=0
survived=0
broken=0
for patch_file in "${PATCHES[@]}"; do
    name=$(basename "$patch_file" .patch)
    folder=$BUILD/$name
    echo "a1-mutants: $name"
    copy_source "$folder"
    if ! patch -s -p1 -d "$folder" --forward --no-backup-if-mismatch --reject-file=- < "$patch_file"; then
        echo "a1-mutants: $name cannot be made, $patch_file does not apply"
        broken=$((broken + 1))
        continue
    fi

    # Try the overflow run first, since it aims at this logic, then every run
    run_bench "$folder" --only=then=overflow
    status=$?
    if [ $status -eq 0 ]; then
        run_bench "$folder"
        status=$?
    fi
    case $status in
        0)
            echo "a1-mutants: $name SURVIVED, every run passed"
            survived=$((survived + 1))
            ;;
        1)
            echo "a1-mutants: $name killed"
            killed=$((killed + 1))
            ;;
        *)
            echo "a1-mutants: $name cannot be judged, a run was not made ($folder/sim.log)"
            broken=$((broken + 1))
            ;;
    esac
done

total=${#PATCHES[@]}
echo "a1-mutants: $killed of $total killed, $survived survived, $broken not made"
if [ $survived -ne 0 ] || [ $broken -ne 0 ] || [ $killed -ne "$total" ]; then
    echo "a1-mutants: FAIL"
    exit 1
fi
echo "a1-mutants: PASS"
