#!/bin/bash
# Unbuffered input

# Take the buffer off one input in a copy of the placed database and run the
# floorplan check on the copy. The check must fail, and on the input buffers.
# Arguments: the make command to run the check with. CHECK_ODB names the
# placed database.
set -u
case_dir=$(cd "$(dirname "$0")" && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
if [ ! -f "${CHECK_ODB:-}" ]; then
    echo "unbuffered_input: FAIL, no placed database at '${CHECK_ODB:-}'"
    exit 1
fi

echo "unbuffered_input: writing a copy of $CHECK_ODB without one input buffer"
if ! SOURCE_ODB="$CHECK_ODB" BAD_ODB="$scratch/bad.odb" \
    openroad -no_init -no_splash -exit "$case_dir/remove_buffer.tcl" > "$scratch/edit.log" 2>&1; then
    cat "$scratch/edit.log"
    echo "unbuffered_input: FAIL, the copy could not be written"
    exit 1
fi
grep '^unbuffered_input:' "$scratch/edit.log"

echo "unbuffered_input: running the check, which must fail"
"$@" check CHECK_ODB="$scratch/bad.odb" > "$scratch/check.log" 2>&1
status=$?
grep '^check:' "$scratch/check.log" | grep -v ' ok '
if [ $status -eq 0 ]; then
    echo "unbuffered_input: FAIL, the check passed"
    exit 1
fi
if ! grep -q '^check: FAIL input buffers' "$scratch/check.log"; then
    echo "unbuffered_input: FAIL, the check failed for another reason"
    exit 1
fi
echo "unbuffered_input: PASS, the check failed on the input buffers as it must"
