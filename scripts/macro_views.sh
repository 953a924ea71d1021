#!/bin/sh
# Run-time views of the line store macro
set -eu

name=${2:-sky130_sram_2kbyte_1rw1r_32x512_8}
views=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
out=$1
mkdir -p "$out"

echo "macro views: $name into $out"

# Give every input pin an antenna gate area, which the kit's LEF lacks, so
# that the router protects the nets into the macro
awk '
    { print }
    /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;"; added++ }
    END { if (added == 0) exit 1; printf "macro views: antenna gate area on %d input pins\n", added > "/dev/stderr" }
' "$views/lef/$name.lef" > "$out/$name.lef"

# Drop the 0.04 ns transition limit of the address and mask pins, which no
# cell of the library can drive; the constraints and the sign-off
# configuration hold those pins to the SDC's limit instead
awk '
    /max_transition *: *0\.04 *;/ { dropped++; next }
    { print }
    END { if (dropped == 0) exit 1; printf "macro views: %d pin transition limits dropped\n", dropped > "/dev/stderr" }
' "$views/lib/${name}_TT_1p8V_25C.lib" > "$out/$name.lib"
