#!/bin/bash
# Pin edge track left open

# Take the M3 blockages beside the banks' pin edges out of a copy of the
# routed database and run the floorplan check on the copy as on a routed
# database. The check must fail, and on the pin edge tracks. Arguments: the
# make command to run the check with. FINAL_ODB names the routed database.
set -u
case_dir=$(cd "$(dirname "$0")" && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
if [ ! -f "${FINAL_ODB:-}" ]; then
    echo "pin_track_unblocked: FAIL, no routed database at '${FINAL_ODB:-}'"
    exit 1
fi

echo "pin_track_unblocked: writing a copy of $FINAL_ODB without its M3 blockages"
if ! SOURCE_ODB="$FINAL_ODB" BAD_ODB="$scratch/bad.odb" \
    openroad -no_init -no_splash -exit "$case_dir/remove_blocks.tcl" > "$scratch/edit.log" 2>&1; then
    cat "$scratch/edit.log"
    echo "pin_track_unblocked: FAIL, the copy could not be written"
    exit 1
fi
grep '^pin_track_unblocked:' "$scratch/edit.log"

echo "pin_track_unblocked: running the check, which must fail"
"$@" check CHECK_ODB="$scratch/bad.odb" CHECK_ROUTED=1 > "$scratch/check.log" 2>&1
status=$?
grep '^check:' "$scratch/check.log" | grep -v ' ok '
if [ $status -eq 0 ]; then
    echo "pin_track_unblocked: FAIL, the check passed"
    exit 1
fi
if ! grep -q '^check: FAIL pin edge tracks' "$scratch/check.log"; then
    echo "pin_track_unblocked: FAIL, the check did not fail on the pin edge tracks"
    exit 1
fi
echo "pin_track_unblocked: PASS, the check failed on the pin edge tracks as it must"
