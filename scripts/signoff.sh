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
mkdir -p "$out"
passed=()
failed=()

# Each step logs to build/signoff_steps/NAME.log. A failed step is reported
# and the later ones still run, as long as their inputs exist. The layout
# steps keep going past a failed check, so that the views and GDS that the
# next steps read are still made.
step() {
    local name="$1"
    shift
    echo "== $name: $*"
    if "$@" >"$out/$name.log" 2>&1; then
        passed+=("$name")
        echo "PASS $name"
    else
        failed+=("$name")
        echo "FAIL $name (last lines of $out/$name.log)"
        tail -n 15 "$out/$name.log" | sed 's/^/    /'
    fi
    grep -h '^SIGNOFF\|^figures:' "$out/$name.log" | sed 's/^/    /' || true
}

# Sign-off's verdict: OPEN leaves only pending rows, and is not a pass.
signoff_step() {
    local name="$1" config="$2"
    step "$name" signoff run "$config" -j "$jobs" "${record[@]}"
    if grep -q '^SIGNOFF OPEN' "$out/$name.log"; then
        echo "    $name is open: every miss is on the pending list"
    fi
}

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

step cells            make cells
step part_layout      make -k part-layout part-corners
signoff_step part_signoff signoff/lnb_part.toml

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

step top_layout       make -k top-gds top-routed-picture top-final-cells top-final-check
signoff_step top_signoff signoff/lnb_top.toml

# ------------------------------------------------------------------------------
# Own checks on the final layouts
# ------------------------------------------------------------------------------

step scan_shift       make check-scan-shift
step four_state       make check-four-state
step flat_timing      make check-flat-timing
step clock_slew       make check-clock-slew

# ------------------------------------------------------------------------------
# Hand-off views of both levels
# ------------------------------------------------------------------------------

step handoff          make handoff

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

echo "signoff steps: ${#passed[@]} passed, ${#failed[@]} failed${failed[*]:+ (${failed[*]})}"
[ ${#failed[@]} -eq 0 ]
