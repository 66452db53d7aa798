#!/bin/bash
# Refused gather width

# Lint the RTL of design.json at GATHER_BYTES = 32 and 16. The block must
# elaborate at 32 and must stop at 16 with its own refusal.
set -euo pipefail
name=gather_bytes_refused
root=$(cd "$(dirname "$0")/../../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
seq_cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
refusal="GATHER_BYTES = 16 is not built"

fail() {
    echo "$name: FAIL, $*"
    exit 1
}

# Check the tools and inputs
for tool in verilator python3; do
    command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
[ -f "$seq_cells" ] || fail "no sequential cell model at $seq_cells (set FLOW_HOME)"
[ -f "$root/sim/fakeram7_64x256.sv" ] || fail "no macro model at $root/sim/fakeram7_64x256.sv"

# Collect the RTL of design.json
mapfile -t listed < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json")
[ "${#listed[@]}" -gt 0 ] || fail "design.json lists no RTL"
sources=()
for file in "${listed[@]}"; do
    [ -f "$root/$file" ] || fail "missing $root/$file"
    sources+=("$root/$file")
done
sources+=("$root/sim/fakeram7_64x256.sv" "$seq_cells")

scratch=$(mktemp -d "${TMPDIR:-/tmp}/$name.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# Lint at one width, leaving the exit status in status
lint() {
    local width=$1
    echo "$name: linting ${#sources[@]} files at GATHER_BYTES = $width"
    if verilator --lint-only -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style \
            --Mdir "$scratch/obj_$width" --top-module carronade_ta -GGATHER_BYTES="$width" \
            "${sources[@]}" > "$scratch/lint_$width.log" 2>&1; then
        status=0
    else
        status=$?
    fi
    grep -E '^%Error' "$scratch/lint_$width.log" | head -5 | sed "s/^/$name:   /" || true
}

# Elaborate at the built width
lint 32
[ "$status" -eq 0 ] || fail "GATHER_BYTES = 32 did not elaborate (exit $status)"
echo "$name: GATHER_BYTES = 32 elaborates"

# Elaborate at 16, which must be refused
lint 16
[ "$status" -ne 0 ] || fail "GATHER_BYTES = 16 elaborated, the RTL must refuse it"
grep -qF "$refusal" "$scratch/lint_16.log" \
    || fail "GATHER_BYTES = 16 failed (exit $status) without the refusal \"$refusal\""
echo "$name: PASS, GATHER_BYTES = 16 refused at elaboration as it must"
