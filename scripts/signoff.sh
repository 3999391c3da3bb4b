#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : both levels to GDS, sign-off and own checks
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: signoff.sh [--record] [--jobs N]"
record=()
jobs=8
while [ $# -gt 0 ]; do
    case "$1" in
        --record) record=(--record); shift ;;
        --jobs)   jobs="$2"; shift 2 ;;
        *)        echo "$usage"; exit 2 ;;
    esac
done

out=build/signoff_steps
rm -rf "$out"
mkdir -p "$out"
names=()
started=$(date +%s)

# Each step logs to build/signoff_steps/NAME.log and leaves its verdict in
# NAME.status. A failed step is reported and the later ones still run, as
# long as their inputs exist. The layout steps keep going past a failed
# check, so that the views and GDS that the next steps read are still made.
step() {
    local name="$1"
    shift
    echo "== $name: $*"
    if "$@" >"$out/$name.log" 2>&1; then
        echo PASS >"$out/$name.status"
        echo "PASS $name"
    else
        echo FAIL >"$out/$name.status"
        echo "FAIL $name (last lines of $out/$name.log)"
        tail -n 15 "$out/$name.log" | sed 's/^/    /'
    fi
    grep -h '^SIGNOFF\|^figures:' "$out/$name.log" | sed 's/^/    /' || true
}

# Sign-off's verdict: OPEN leaves only pending rows, and is not a pass.
signoff_step() {
    local name="$1" config="$2" count="${3:-$jobs}"
    step "$name" signoff run "$config" -j "$count" "${record[@]}"
    if grep -q '^SIGNOFF OPEN' "$out/$name.log"; then
        echo "    $name is open: every miss is on the pending list"
    fi
}

# A step in order, or one that runs beside the next ones (its pid kept in
# pid_NAME) and that wait_for collects.
foreground() {
    names+=("$1")
    step "$@"
}
wait_for() {
    local pid="pid_$1"
    wait "${!pid}" || true
}

# ------------------------------------------------------------------------------
# Partition, then its sign-off beside the top's layout
# ------------------------------------------------------------------------------

# The top's stages take 9 threads (top.mk) and the partition's sign-off 6 jobs
# beside them, so that the two fill 15 cores.
foreground cells       make cells
foreground part_layout make -k part-layout part-corners
names+=(part_signoff)
signoff_step part_signoff signoff/lnb_part.toml 6 &
pid_part_signoff=$!
foreground top_layout  make -k top-gds top-routed-picture top-final-cells top-final-check

# The top's levels check reads the partition's report, so the partition's
# run ends first.
wait_for part_signoff

# ------------------------------------------------------------------------------
# Top sign-off beside the own checks on the final layouts
# ------------------------------------------------------------------------------

names+=(top_signoff)
signoff_step top_signoff signoff/lnb_top.toml &
pid_top_signoff=$!
foreground scan_shift  make check-scan-shift
foreground four_state  make check-four-state

# Flat timing reads the top's parasitics, which sign-off extracts early in its
# run: wait for its parasitics line, or for its end.
while kill -0 "$pid_top_signoff" 2>/dev/null &&
      ! grep -qE '^(PASS|FAIL|OPEN|N/A) +parasitics' "$out/top_signoff.log"; do
    sleep 10
done
foreground flat_timing make check-flat-timing
foreground clock_slew  make check-clock-slew
wait_for top_signoff

# ------------------------------------------------------------------------------
# Hand-off views of both levels
# ------------------------------------------------------------------------------

foreground handoff     make handoff

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

passed=()
failed=()
for name in "${names[@]}"; do
    if [ "$(cat "$out/$name.status" 2>/dev/null)" = PASS ]; then
        passed+=("$name")
    else
        failed+=("$name")
    fi
done
elapsed=$(( $(date +%s) - started ))
echo "signoff steps: ${#passed[@]} passed, ${#failed[@]} failed${failed[*]:+ (${failed[*]})}"
printf 'wall time: %d h %02d min\n' $((elapsed / 3600)) $((elapsed % 3600 / 60))
[ ${#failed[@]} -eq 0 ]
