#!/bin/bash
# Column C write merge gate in channel AB

# Move the write merge gate of a column C bank's bit into channel AB in a
# copy of the placed database and run the floorplan check on the copy. The
# check must fail, and on the column C access logic. Arguments: the make
# command to run the check with. CHECK_ODB names the placed database.
set -u
case_dir=$(cd "$(dirname "$0")" && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
if [ ! -f "${CHECK_ODB:-}" ]; then
    echo "access_gate_astray: FAIL, no placed database at '${CHECK_ODB:-}'"
    exit 1
fi

echo "access_gate_astray: writing a copy of $CHECK_ODB with a column C write merge gate in channel AB"
if ! SOURCE_ODB="$CHECK_ODB" BAD_ODB="$scratch/bad.odb" \
    openroad -no_init -no_splash -exit "$case_dir/move_gate.tcl" > "$scratch/edit.log" 2>&1; then
    cat "$scratch/edit.log"
    echo "access_gate_astray: FAIL, the copy could not be written"
    exit 1
fi
grep '^access_gate_astray:' "$scratch/edit.log"

echo "access_gate_astray: running the check, which must fail"
"$@" check CHECK_ODB="$scratch/bad.odb" > "$scratch/check.log" 2>&1
status=$?
grep '^check:' "$scratch/check.log" | grep -v ' ok '
if [ $status -eq 0 ]; then
    echo "access_gate_astray: FAIL, the check passed"
    exit 1
fi
if ! grep -q '^check: FAIL column C access' "$scratch/check.log"; then
    echo "access_gate_astray: FAIL, the check failed for another reason"
    exit 1
fi
echo "access_gate_astray: PASS, the check failed on the column C access logic as it must"
