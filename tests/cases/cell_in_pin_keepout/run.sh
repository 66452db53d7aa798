#!/bin/bash
# Cell in a pin-edge blockage

# Move one cell into a pin-edge blockage in a copy of the placed database and
# run the floorplan check on the copy. The check must fail, and on the pin
# edges. Arguments: the make command to run the check with. CHECK_ODB names
# the placed database.
set -u
case_dir=$(cd "$(dirname "$0")" && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
if [ ! -f "${CHECK_ODB:-}" ]; then
    echo "cell_in_pin_keepout: FAIL, no placed database at '${CHECK_ODB:-}'"
    exit 1
fi

echo "cell_in_pin_keepout: writing a copy of $CHECK_ODB with a cell in a pin-edge blockage"
if ! SOURCE_ODB="$CHECK_ODB" BAD_ODB="$scratch/bad.odb" \
    openroad -no_init -no_splash -exit "$case_dir/move_cell.tcl" > "$scratch/edit.log" 2>&1; then
    cat "$scratch/edit.log"
    echo "cell_in_pin_keepout: FAIL, the copy could not be written"
    exit 1
fi
grep '^cell_in_pin_keepout:' "$scratch/edit.log"

echo "cell_in_pin_keepout: running the check, which must fail"
"$@" check CHECK_ODB="$scratch/bad.odb" > "$scratch/check.log" 2>&1
status=$?
grep '^check:' "$scratch/check.log" | grep -v ' ok '
if [ $status -eq 0 ]; then
    echo "cell_in_pin_keepout: FAIL, the check passed"
    exit 1
fi
if ! grep -q '^check: FAIL pin edges' "$scratch/check.log"; then
    echo "cell_in_pin_keepout: FAIL, the check failed for another reason"
    exit 1
fi
echo "cell_in_pin_keepout: PASS, the check failed on the pin edges as it must"
