#!/bin/bash
# RC correlation breakdown of a finished run
#
# Usage: scripts/rc_breakdown.sh RUN_NAME [BUILD_DIR]
# BUILD_DIR is the run's build folder (build/carronade_ta by default), which
# must hold the global-route database, the snapshot, the final database and
# its SPEF, and the run's technology set-up. Nothing in it is written. The
# global route is repeated in a scratch folder (about 40 minutes on two
# threads), and the report goes to runs/rc_breakdown.txt.
set -euo pipefail
name=rc_breakdown
root=$(cd "$(dirname "$0")/.." && pwd)
run=${1:?give the run name, for example r13}
build=$(cd "${2:-$root/build/carronade_ta}" && pwd)
results=$build/results/asap7/carronade_ta/base
threads=${NUM_CORES:-2}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
scratch=${RC_SCRATCH:-$(mktemp -d)}
report=${RC_BREAKDOWN:-$root/runs/rc_breakdown.txt}

# Check the inputs
for input in "$results/5_1_grt.odb" "$results/5_1_grt.sdc" "$results/6_final.odb" "$results/6_final.spef" \
    "$build/grt_snapshot/nets.csv" "$build/tech/layer_rc.tcl" "$build/tech/dont_use.txt"; do
    if [ ! -f "$input" ]; then
        echo "$name: ERROR $input is missing"
        exit 1
    fi
done
echo "$name: run $run from $build, scratch $scratch"

# Write the kit's layer RC
# The run's file with M2 to M7 taken unscaled from the extraction rules
mkdir -p "$scratch/tech"
python3 - "$build/tech/layer_rc.tcl" "$flow_home/platforms/asap7/rcx_patterns.rules" "$scratch/tech/layer_rc.tcl" "$root/flow" <<'PYTHON'
import re, sys
sys.path.insert(0, sys.argv[4])
import tech_setup
source, rules, target = sys.argv[1:4]
replaced = 0
lines = []
for line in open(source).read().splitlines():
    match = re.match(r"set_layer_rc -layer (M[2-7]) ", line)
    if match:
        resistance, capacitance = tech_setup.extraction_rc(rules, match.group(1))
        line = f"set_layer_rc -layer {match.group(1)} -resistance {resistance:.6g} -capacitance {capacitance:.6g}"
        replaced += 1
    lines.append(line)
if replaced != 6:
    sys.exit(f"rc_breakdown: found {replaced} of the six signal layers in {source}")
open(target, "w").write("\n".join(lines) + "\n")
print(f"rc_breakdown: kit layer RC for M2 to M7 written to {target}")
PYTHON

# Link the run's databases
work=$scratch/work
mkdir -p "$work/results/asap7/carronade_ta/base"
for file in 5_1_grt.odb 5_1_grt.sdc 6_final.odb 6_final.sdc; do
    ln -sf "$results/$file" "$work/results/asap7/carronade_ta/base/$file"
done
orfs() {
    make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" \
        NUM_CORES="$threads" PROJECT_ROOT="$root" DESIGN_JSON="$root/design.json" TECH_DIR="$build/tech" \
        DONT_USE_CELLS="$(cat "$build/tech/dont_use.txt")" "$@"
}

# Join the snapshot with the extraction
echo "$name: joining the snapshot with the extraction"
rm -f "$scratch/joined.csv"
SNAPSHOT_DIR="$build/grt_snapshot" FINAL_ODB="$results/6_final.odb" FINAL_SPEF="$results/6_final.spef" \
RC_REPORT="$scratch/rc_correlation.txt" RC_NETS_CSV="$scratch/joined.csv" \
    orfs run RUN_SCRIPT="$root/scripts/rc_correlation.tcl" RUN_LOG_NAME_STEM=rc_correlation > "$scratch/rc_correlation.log" 2>&1 || true
if [ ! -s "$scratch/joined.csv" ]; then
    echo "$name: ERROR the RC correlation wrote no joined nets, see $scratch/rc_correlation.log"
    exit 1
fi

# Measure the routed wire
echo "$name: measuring the routed wire"
if ! RC_ROUTED_ODB="$results/6_final.odb" RC_OUT_DIR="$scratch/routed" \
    openroad -python -no_init -no_splash -threads 1 -exit "$root/scripts/rc_routed.py" > "$scratch/routed.log" 2>&1; then
    echo "$name: ERROR the routed wire could not be measured, see $scratch/routed.log"
    exit 1
fi
grep '^rc_routed:' "$scratch/routed.log"

# Repeat the global route, then snapshot and check it under each layer RC
# The first session routes and keeps the segments, and the second reads them,
# so that both estimate the same routes.
variants="run:$build/tech/layer_rc.tcl kit:$scratch/tech/layer_rc.tcl"
for variant in $variants; do
    label=${variant%%:*}
    folder=$scratch/variants/$label
    mkdir -p "$folder"
    echo "$name: snapshot under the $label layer RC"
    segments=""
    [ "$label" = run ] || segments=$scratch/variants/run/routes.segments
    if ! RC_SEGMENTS="$segments" RC_OUT_DIR="$folder" RC_LAYER_RC="${variant#*:}" \
        orfs run RUN_SCRIPT="$root/scripts/rc_reestimate.tcl" RUN_LOG_NAME_STEM=rc_reestimate_$label > "$folder.log" 2>&1; then
        echo "$name: ERROR the snapshot under the $label layer RC failed, see $folder.log"
        grep 'ERROR' "$folder.log" | head -5 || true
        exit 1
    fi
    grep '^rc_reestimate:\|^grt_snapshot: nets.csv' "$folder.log"
    # Both checks fail on their limits as a rule, so their status is not used.
    # The breakdown stops instead when a report lacks its figures.
    rm -f "$folder/rc_correlation.txt" "$folder/stage_margin.txt"
    SNAPSHOT_DIR="$folder" FINAL_ODB="$results/6_final.odb" FINAL_SPEF="$results/6_final.spef" RC_REPORT="$folder/rc_correlation.txt" \
        orfs run RUN_SCRIPT="$root/scripts/rc_correlation.tcl" RUN_LOG_NAME_STEM=rc_correlation_$label > "$folder/rc_correlation.log" 2>&1 || true
    SNAPSHOT_DIR="$folder" FINAL_ODB="$results/6_final.odb" FINAL_SPEF="$results/6_final.spef" MARGIN_REPORT="$folder/stage_margin.txt" \
        orfs run RUN_SCRIPT="$root/scripts/stage_margin.tcl" RUN_LOG_NAME_STEM=stage_margin_$label > "$folder/stage_margin.log" 2>&1 || true
done

# Write the breakdown
python3 "$root/scripts/rc_breakdown.py" --run "$run" --snapshot "$build/grt_snapshot/nets.csv" \
    --joined "$scratch/joined.csv" --routed "$scratch/routed" --variants "$scratch/variants" \
    --variant run "$build/tech/layer_rc.tcl" "run $run layer RC" --variant kit "$scratch/tech/layer_rc.tcl" "kit layer RC" \
    --spef "$results/6_final.spef" --platform "$flow_home/platforms/asap7" --out "$report"
