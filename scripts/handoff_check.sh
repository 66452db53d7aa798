#!/usr/bin/env bash
# Hand-off view read-back

set -uo pipefail
name=handoff_check
design=carronade_ta

say() { echo "$name: $*"; }
fail() { echo "$name: FAIL $*"; exit 1; }

# Check the inputs
# The arguments are the ORFS make command of the project Makefile, whose run
# target gives each OpenROAD session the flow's environment.
[ $# -gt 0 ] || fail "usage: $0 ORFS-MAKE-COMMAND... (the \$(ORFS) command of the Makefile)"
for variable in HANDOFF_DIR HANDOFF_ODB FLOW_HOME; do
    [ -n "${!variable:-}" ] || fail "$variable is not set"
done
[ -d "$HANDOFF_DIR" ] || fail "no views at $HANDOFF_DIR"
[ -s "$HANDOFF_ODB" ] || fail "no database at $HANDOFF_ODB"
python=${PYTHON_EXE:-python3}
for tool in yosys python3 "$python" timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
root=$(realpath "$(dirname "$0")/..")
platform=$FLOW_HOME/platforms/asap7
export HANDOFF_DIR=$(realpath "$HANDOFF_DIR")
export HANDOFF_ODB=$(realpath "$HANDOFF_ODB")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
say "views in $HANDOFF_DIR"

# List the RTL's ports
# The kit's clock gate and the macro are read as black boxes from their
# Liberty, so that only the block's own RTL is elaborated.
cd "$root" || fail "cannot enter $root"
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json) \
    || fail "cannot read the file list in design.json"
libraries="$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $platform/lib/NLDM/fakeram7_64x256.lib"
if ! timeout 300 yosys -q -l "$work/yosys.log" -p "
    read_liberty -lib $libraries
    read_slang --top $design $sources
    tee -q -o $work/portlist.txt portlist $design" > /dev/null 2>&1; then
    grep -i -m 5 error "$work/yosys.log"
    fail "the RTL could not be elaborated"
fi
"$python" scripts/handoff_check.py ports "$work/portlist.txt" "$work/ports.txt" --top $design || exit 1
export HANDOFF_PORTS=$work/ports.txt

# Read the views back, one session each
# The abstract session reads the database for the die, the LEF and the three
# Liberty views. Each netlist needs a session of its own, since a session
# links one design, and the logical one also takes the SPEF and both SDC.
failed=""
script=$root/scripts/handoff_check.tcl
for step in abstract netlist supply_netlist; do
    log=$work/$step.log
    HANDOFF_CHECK_STEP=$step timeout 1800 "$@" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=handoff_check_$step NUM_CORES=2 \
        > "$log" 2>&1
    status=$?
    grep "^$name:" "$log"
    grep -E '^\[ERROR|^Error:' "$log"
    if [ $status -ne 0 ] || ! grep -q "^$name: step $step passed" "$log"; then
        [ $status -eq 124 ] && say "step $step timed out"
        grep -q "^$name:" "$log" || tail -n 20 "$log"
        failed="$failed $step"
    fi
    if [ $step = abstract ]; then
        die=$(sed -n "s/^$name: die \([0-9.]*\) x \([0-9.]*\) um.*/\1 \2/p" "$log")
    fi
done

# Read the GDS back
if [ -z "${die:-}" ]; then
    say "the die was not read, so the GDS cannot be held to it"
    failed="$failed gds"
elif ! timeout 600 "$python" scripts/handoff_check.py gds "$HANDOFF_DIR/$design.gds" --ports "$HANDOFF_PORTS" \
    --technology "$platform/KLayout/asap7.lyt" --top $design --die $die; then
    failed="$failed gds"
fi

# Report the result
if [ -n "$failed" ]; then
    say "FAILED:$failed"
    exit 1
fi
say "PASSED"
