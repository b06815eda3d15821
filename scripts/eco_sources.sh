#!/bin/bash
# ECO sources from the frozen RTL and bench
set -u
cd "$(dirname "$0")/.." || exit 2

copy=${1:?usage: eco_sources.sh COPY_DIR PATCH...}
shift
work=$copy.new

# Copy the frozen sources
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb design.json "$work"/
mkdir -p "$work/tests"
cp -r tests/reset_x "$work/tests"/

# Apply each patch, and stop on one that no longer applies
for patch in "$@"; do
    if ! patch -p1 --batch --forward --silent --no-backup-if-mismatch -r - -d "$work" < "$patch" > "$work.patch.log" 2>&1; then
        cat "$work.patch.log"
        echo "eco-src: FAIL $patch does not apply to the frozen sources"
        exit 1
    fi
    echo "eco-src: applied $patch"
done
rm -f "$work.patch.log"

# Point the copy's design.json and file list at the copy
python3 scripts/eco_design.py "$work" "$copy" || { echo "eco-src: FAIL cannot rewrite the copy's design.json"; exit 1; }
rm -rf "$copy"
mv "$work" "$copy"
echo "eco-src: $copy holds the changed sources"
