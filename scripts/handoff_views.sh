#!/usr/bin/env bash
# Hand-off views

set -euo pipefail
name=handoff_views
design=carronade_ta

say() { echo "$name: $*"; }
fail() { echo "$name: ERROR: $*" >&2; exit 1; }

# Check the inputs
# The arguments are the ORFS make command of the project Makefile, whose run
# target gives each session the flow's environment.
[ $# -gt 0 ] || fail "usage: $0 ORFS-MAKE-COMMAND... (the \$(ORFS) command of the Makefile)"
for variable in HANDOFF_ODB HANDOFF_DIR; do
    [ -n "${!variable:-}" ] || fail "$variable is not set"
done

# Take the one SPEF
# The platform's RC rules hold one extraction corner, so one SPEF serves every
# library corner. It may also be given as HANDOFF_SPEF_SLOW and
# HANDOFF_SPEF_FAST, which must then name the same file.
if [ -z "${HANDOFF_SPEF:-}" ] && [ -n "${HANDOFF_SPEF_SLOW:-}${HANDOFF_SPEF_FAST:-}" ]; then
    slow=$(realpath -m "${HANDOFF_SPEF_SLOW:-${HANDOFF_SPEF_FAST}}")
    fast=$(realpath -m "${HANDOFF_SPEF_FAST:-${HANDOFF_SPEF_SLOW}}")
    [ "$slow" = "$fast" ] || fail "HANDOFF_SPEF_SLOW and HANDOFF_SPEF_FAST differ, but the RC rules have one corner"
    HANDOFF_SPEF=$slow
fi
if [ -z "${HANDOFF_GDS:-}" ] && [ "${HANDOFF_ESTIMATE:-}" != 1 ]; then
    fail "HANDOFF_GDS is not set"
fi
for variable in HANDOFF_ODB HANDOFF_SPEF HANDOFF_GDS; do
    file=${!variable:-}
    [ -z "$file" ] && continue
    [ -s "$file" ] || fail "$variable: $file is missing or empty"
    export "$variable=$(realpath "$file")"
done
mkdir -p "$HANDOFF_DIR/logs"
export HANDOFF_DIR=$(realpath "$HANDOFF_DIR")
script=$(realpath "$(dirname "$0")/handoff_views.tcl")

# Remove earlier views
views=(
    "LEF $design.lef"
    "Liberty $design"_slow.lib
    "Liberty $design"_typical.lib
    "Liberty $design"_fast.lib
    "netlist $design.v"
    "netlist $design"_pg.v
    "SPEF $design.spef"
    "SDC $design"_func.sdc
    "SDC $design"_shift.sdc
)
for view in "${views[@]}"; do
    rm -f "$HANDOFF_DIR/${view#* }"
done
rm -f "$HANDOFF_DIR/manifest.txt" "$HANDOFF_DIR/$design.gds" "$HANDOFF_DIR/$design"_slow.spef "$HANDOFF_DIR/$design"_fast.spef

# Run one session per step
# Each corner's model is written in a session of its own, with only that
# corner's libraries loaded.
for step in layout slow typical fast func shift; do
    log=$HANDOFF_DIR/logs/$step.log
    say "step $step, log in $log"
    start=$SECONDS
    if ! HANDOFF_STEP=$step "$@" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=handoff_$step NUM_CORES=2 \
        2>&1 | tee "$log" | { grep --line-buffered "^$name:" || true; }; then
        tail -n 20 "$log" >&2
        fail "step $step failed"
    fi
    if grep -E -q '^\[ERROR|^Error:' "$log"; then
        grep -E '^\[ERROR|^Error:' "$log" >&2
        fail "step $step reported an error"
    fi
    grep -q "^$name: step $step done" "$log" || fail "step $step stopped early"
    say "step $step took $((SECONDS - start)) s"
done

# Write the GDS
# The flow's GDS keeps every cell as an instance in the platform's layer map,
# but KLayout also writes the DEF's placement blockages onto a layer of its own
# choosing (31/0 in run r13). Top-cell shapes on layers outside the map are
# removed. The macros' cells stay empty, as the kit has no layout for them.
if [ -n "${HANDOFF_GDS:-}" ]; then
    technology=$(sed -n "s/^$name: layer map //p" "$HANDOFF_DIR/logs/layout.log")
    [ -f "$technology" ] || fail "the layout step named no layer map"
    "${PYTHON_EXE:-python3}" - "$HANDOFF_GDS" "$HANDOFF_DIR/$design.gds" "$technology" <<'EOF' || fail "the GDS could not be written"
import re
import sys

import klayout.db as db

source, target, technology = sys.argv[1:]
with open(technology) as file:
    entries = re.findall(r"'([^']+)'", " ".join(re.findall(r"layer_map\(([^)]*)\)", file.read())))
mapped = {tuple(int(number) for number in re.search(r":\s*(\d+)/(\d+)", entry).groups()) for entry in entries}
if not mapped:
    sys.exit(f"handoff_views: ERROR: no layer map in {technology}")

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = top.shapes(index)
    if (info.layer, info.datatype) not in mapped and not shapes.is_empty():
        print(f"handoff_views: removed {shapes.size()} shapes on {info.layer}/{info.datatype}, which the layer map lacks")
        shapes.clear()
layout.write(target)
EOF
    views+=("GDS $design.gds")
    say "wrote $design.gds from $HANDOFF_GDS"
fi

# Check the views
for view in "${views[@]}"; do
    [ -s "$HANDOFF_DIR/${view#* }" ] || fail "${view#* } is missing or empty"
done

# Write the manifest
manifest=$HANDOFF_DIR/manifest.txt
row() { printf '%-8s  %-24s  %12d  %s\n' "$1" "$2" "$(stat -c %s "$3")" "$(sha1sum "$3" | cut -d' ' -f1)"; }
{
    echo "$design hand-off views"
    echo "database $HANDOFF_ODB"
    if [ "${HANDOFF_ESTIMATE:-}" = 1 ] && [ -z "${HANDOFF_SPEF:-}" ]; then
        echo "parasitics from placement estimates, for tests only"
    fi
    echo "one SPEF for the one extraction corner, used with the slow, typical and fast Liberty"
    echo
    printf '%-8s  %-24s  %12s  %s\n' view file bytes sha1
    for view in "${views[@]}"; do
        row "${view%% *}" "${view#* }" "$HANDOFF_DIR/${view#* }"
    done
} > "$manifest.new"
mv "$manifest.new" "$manifest"
cat "$manifest"
say "views in $HANDOFF_DIR"
