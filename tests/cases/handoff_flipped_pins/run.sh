#!/bin/bash
# Hand-off views with bad pins

# Copy the hand-off views with the pin edits of edits.txt: a pin removed from
# the LEF, a pin's direction flipped in the LEF and another's in the fast
# Liberty. The read-back check must fail on exactly those views.
# Arguments: the make command to run the check with. HANDOFF_DIR names the
# views.
set -u
case_dir=$(cd "$(dirname "$0")" && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
if [ ! -f "${HANDOFF_DIR:-}/carronade_ta.lef" ]; then
    echo "handoff_flipped_pins: FAIL, no hand-off views at '${HANDOFF_DIR:-}'"
    exit 1
fi

# Link the views and copy the edited ones
for file in "$HANDOFF_DIR"/*; do
    ln -s "$(realpath "$file")" "$scratch/"
done
edited=""
while read -r view pin edit; do
    case $view in ''|'#'*) continue ;; esac
    file=$scratch/carronade_ta.lef
    [ "$view" = lef ] || file=$scratch/carronade_ta_$view.lib
    if [ -L "$file" ]; then
        cp --remove-destination "$(readlink "$file")" "$file"
    fi
    before=$(sha1sum < "$file")
    case $view:$edit in
        lef:remove) awk -v pin="$pin" '$1 == "PIN" && $2 == pin { skip = 1 } !skip { print } $1 == "END" && $2 == pin { skip = 0 }' "$file" > "$file.new" ;;
        lef:flip) awk -v pin="$pin" '$1 == "PIN" { inside = ($2 == pin) }
            inside && $1 == "DIRECTION" { sub(/INPUT/, "IN_PUT"); sub(/OUTPUT/, "INPUT"); sub(/IN_PUT/, "OUTPUT") } { print }' "$file" > "$file.new" ;;
        *:flip) awk -v pin="$pin" 'index($0, "pin(\"" pin "\")") { inside = 1 }
            inside && /direction/ { sub(/input/, "in_put"); sub(/output/, "input"); sub(/in_put/, "output"); inside = 0 } { print }' "$file" > "$file.new" ;;
        *) echo "handoff_flipped_pins: FAIL, unknown edit '$view $pin $edit'"; exit 1 ;;
    esac
    mv "$file.new" "$file"
    if [ "$(sha1sum < "$file")" = "$before" ]; then
        echo "handoff_flipped_pins: FAIL, the edit '$view $pin $edit' changed nothing"
        exit 1
    fi
    echo "handoff_flipped_pins: $edit $pin in the $view view"
    edited="$edited $view"
done < "$case_dir/edits.txt"

echo "handoff_flipped_pins: running the check, which must fail"
"$@" handoff-check HANDOFF_CHECK_DIR="$scratch" > "$scratch/check.log" 2>&1
status=$?
grep '^handoff_check:' "$scratch/check.log" | grep -v ': ok '
if [ $status -eq 0 ]; then
    echo "handoff_flipped_pins: FAIL, the check passed"
    exit 1
fi
expected="FAIL LEF pins|FAIL Liberty fast pins"
if [ "$(grep -c -E "^handoff_check: ($expected) " "$scratch/check.log")" -ne 2 ]; then
    echo "handoff_flipped_pins: FAIL, the check did not fail on the LEF and the fast Liberty"
    exit 1
fi
others=$(grep -E '^handoff_check: FAIL ' "$scratch/check.log" | grep -v -c -E "^handoff_check: ($expected) ")
if [ "$others" -ne 0 ]; then
    echo "handoff_flipped_pins: FAIL, the check also failed on $others other items"
    exit 1
fi
echo "handoff_flipped_pins: PASS, the check failed on the LEF and the fast Liberty as it must"
