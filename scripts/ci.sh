#!/usr/bin/env bash
# ==============================================================================
# ci.sh : landing checks, run side by side
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

# Each job is a name and a command; its log goes to build/ci/NAME.log.
declare -A jobs
jobs[part_function]="signoff run signoff/lnb_part.toml -j 4 --only lock,design,bench,coverage,mutants --out $out/signoff_part"
jobs[top_function]="signoff run signoff/lnb_top.toml -j 4 --only lock,design,bench,coverage,mutants --out $out/signoff_top"
jobs[part_flow]="make part-place && signoff run signoff/lnb_part.toml -j 2 --early build/lnb_part/3_place.odb --out $out/early_part && make part-floorplan-check"
jobs[top_early]="make top-synth && signoff run signoff/lnb_top.toml -j 2 --early build/lnb_top/1_synth.v --out $out/early_top"

# The approved cell list is shared by both levels' flows, so derive it once
# before they start side by side.
if ! make cells >"$out/cells.log" 2>&1; then
    echo "FAIL cells (last lines of $out/cells.log)"
    tail -n 25 "$out/cells.log" | sed 's/^/    /'
    echo "ci: 0 passed, 1 failed"
    exit 1
fi

declare -A pids
for name in "${!jobs[@]}"; do
    bash -c "${jobs[$name]}" >"$out/$name.log" 2>&1 &
    pids[$name]=$!
done

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

passed=0
failed=0
for name in $(printf '%s\n' "${!pids[@]}" | sort); do
    if wait "${pids[$name]}"; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (last lines of $out/$name.log)"
        tail -n 25 "$out/$name.log" | sed 's/^/    /'
    fi
    grep -h "^SIGNOFF" "$out/$name.log" | sed 's/^/    /' || true
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
