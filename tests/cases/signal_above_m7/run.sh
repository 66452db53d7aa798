#!/bin/bash
# Signal above M7

# Move one routed signal net of the final database onto M8 and run the
# floorplan check on the copy. The check must fail, and on the layer item.
# Arguments: the make command to run the check with. FINAL_ODB names the
# routed database.
set -u
case_dir=$(cd "$(dirname "$0")" && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
if [ ! -f "${FINAL_ODB:-}" ]; then
    echo "signal_above_m7: FAIL, no routed database at '${FINAL_ODB:-}'"
    exit 1
fi

echo "signal_above_m7: writing a copy of $FINAL_ODB with one signal net on M8"
if ! SOURCE_ODB="$FINAL_ODB" BAD_ODB="$scratch/bad.odb" \
    openroad -no_init -no_splash -exit "$case_dir/add_m8_wire.tcl" > "$scratch/edit.log" 2>&1; then
    cat "$scratch/edit.log"
    echo "signal_above_m7: FAIL, the copy could not be written"
    exit 1
fi
grep '^signal_above_m7:' "$scratch/edit.log"

echo "signal_above_m7: running the check, which must fail"
"$@" check CHECK_ODB="$scratch/bad.odb" > "$scratch/check.log" 2>&1
status=$?
grep '^check:' "$scratch/check.log" | grep -v ' ok '
if [ $status -eq 0 ]; then
    echo "signal_above_m7: FAIL, the check passed"
    exit 1
fi
if ! grep -q '^check: FAIL signals up to M7' "$scratch/check.log"; then
    echo "signal_above_m7: FAIL, the check failed for another reason"
    exit 1
fi
echo "signal_above_m7: PASS, the check failed on the signal layers as it must"
