#!/bin/bash
# Swapped east pins

# Swap two east pins in a copy of the pin-order file and run the floorplan
# check against it. The check must fail, and on the east pin order.
# Arguments: the make command to run the check with.
set -u
case_dir=$(dirname "$0")
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
read -r first < "$case_dir/swap.txt"
second=$(sed -n 2p "$case_dir/swap.txt")

echo "swapped_east_pins: swapping $first and $second in a copy of flow/pin_order.txt"
awk -v first="$first" -v second="$second" '
    $1 == "east" && $3 == first { $3 = second; print; next }
    $1 == "east" && $3 == second { $3 = first; print; next }
    { print }' flow/pin_order.txt > "$scratch/pin_order.txt"
if cmp -s flow/pin_order.txt "$scratch/pin_order.txt"; then
    echo "swapped_east_pins: FAIL, the copy is unchanged"
    exit 1
fi

echo "swapped_east_pins: running the check, which must fail"
"$@" check CHECK_PIN_ORDER="$scratch/pin_order.txt" > "$scratch/check.log" 2>&1
status=$?
grep '^check:' "$scratch/check.log" | grep -v ' ok '
if [ $status -eq 0 ]; then
    echo "swapped_east_pins: FAIL, the check passed"
    exit 1
fi
if ! grep -q '^check: FAIL east pin order' "$scratch/check.log"; then
    echo "swapped_east_pins: FAIL, the check failed for another reason"
    exit 1
fi
echo "swapped_east_pins: PASS, the check failed on the east pin order as it must"
