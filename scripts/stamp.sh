#!/bin/sh
# Input stamp of a build stage
set -eu

# Stamp, then files and =WORDs
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$stamp.new
: > "$new"
for input in "$@"; do
    case $input in
        =*) echo "word ${input#=}" >> "$new" ;;
        *)
            if [ ! -f "$input" ]; then
                echo "stamp: $input is missing" >&2
                rm -f "$new"
                exit 1
            fi
            sha256sum "$input" >> "$new"
            ;;
    esac
done

# Replace the stamp only when the list changes, so that make follows the
# inputs' content, not their dates
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    echo "stamp: inputs of $(basename "$(dirname "$stamp")") changed"
    mv "$new" "$stamp"
fi
