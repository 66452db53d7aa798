#!/bin/bash
# Bank off its track offset

# Move one bank that faces west one site west in a copy of the placed
# database and run the floorplan check on the copy. The check must fail, and
# on the pin edge tracks. Arguments: the make command to run the check with. CHECK_ODB names
# the placed database.
set -u
case_dir=$(cd "$(dirname "$0")" && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
if [ ! -f "${CHECK_ODB:-}" ]; then
    echo "bank_edge_off_track: FAIL, no placed database at '${CHECK_ODB:-}'"
    exit 1
fi

echo "bank_edge_off_track: writing a copy of $CHECK_ODB with a bank moved off its track offset"
if ! SOURCE_ODB="$CHECK_ODB" BAD_ODB="$scratch/bad.odb" \
    openroad -no_init -no_splash -exit "$case_dir/move_bank.tcl" > "$scratch/edit.log" 2>&1; then
    cat "$scratch/edit.log"
    echo "bank_edge_off_track: FAIL, the copy could not be written"
    exit 1
fi
grep '^bank_edge_off_track:' "$scratch/edit.log"

echo "bank_edge_off_track: running the check, which must fail"
"$@" check CHECK_ODB="$scratch/bad.odb" > "$scratch/check.log" 2>&1
status=$?
grep '^check:' "$scratch/check.log" | grep -v ' ok '
if [ $status -eq 0 ]; then
    echo "bank_edge_off_track: FAIL, the check passed"
    exit 1
fi
if ! grep -q '^check: FAIL pin edge tracks' "$scratch/check.log"; then
    echo "bank_edge_off_track: FAIL, the check did not fail on the pin edge tracks"
    exit 1
fi
echo "bank_edge_off_track: PASS, the check failed on the pin edge tracks as it must"
