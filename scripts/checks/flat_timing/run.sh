#!/usr/bin/env bash
# ==============================================================================
# run.sh : flat timing of the top with every partition copy
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."

usage="usage: run.sh --out DIR [--extra-sdc FILE]"
here=scripts/checks/flat_timing
out=""
extra_sdc=""
while [ $# -gt 0 ]; do
    case "$1" in
        --out)       out="$2"; shift 2 ;;
        --extra-sdc) extra_sdc="$2"; shift 2 ;;
        *)           echo "$usage"; echo "FLAT TIMING FAIL: unknown argument $1"; exit 1 ;;
    esac
done

fail() {
    echo "FLAT TIMING FAIL: $*"
    exit 1
}

[ -n "$out" ] || { echo "$usage"; fail "missing --out"; }
command -v sta >/dev/null || fail "sta not found"
command -v perl >/dev/null || fail "perl not found"
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Views of both levels
# ------------------------------------------------------------------------------

part_out=${CHECKS_PART_OUT:-build/signoff/lnb_part}
top_out=${CHECKS_TOP_OUT:-build/signoff/lnb_top}
part_netlist=$part_out/layout/final.v
top_netlist=$top_out/layout/final.v
missing=()
for file in "$part_netlist" "$top_netlist" \
            "$part_out/parasitics/SS.spef" "$part_out/parasitics/FF.spef" \
            "$top_out/parasitics/SS.spef" "$top_out/parasitics/FF.spef" \
            ${extra_sdc:+"$extra_sdc"}; do
    [ -s "$file" ] || missing+=("$file")
done
[ ${#missing[@]} -eq 0 ] || fail "missing ${missing[*]} (the sign-off runs of both levels write them)"

# ------------------------------------------------------------------------------
# One session for each mode and corner
# ------------------------------------------------------------------------------

# mode corner checks
sessions=(
    "func  SS setup hold"
    "func  FF hold"
    "shift SS setup hold"
    "shift FF hold"
)

threads=${CHECKS_THREADS:-1}
problems=()
printf '%-6s %-6s %-6s %12s %14s %8s %12s\n' mode corner check "wns (ps)" "tns (ps)" failing unannotated | tee "$out/summary.txt"
for session in "${sessions[@]}"; do
    read -r mode corner checks <<<"$session"
    liberty=$($here/liberty.sh "$corner" "$out/liberty") || fail "Liberty of corner $corner not found"
    log=$out/$mode.$corner.log

    # Sign-off's reference register for each clock's port budgets in this
    # mode and corner, from the constraints that its timing run wrote out:
    # one pin for each clock, or the session does not run.
    effective=$top_out/timing/$mode/$corner/effective.sdc
    if [ ! -s "$effective" ]; then
        problems+=("$mode/$corner did not run: $effective is missing (sign-off's timing run writes it)")
        continue
    fi
    reference=$(perl -ne 'print "$1 $2\n" if /-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]/' \
                "$effective" | sort -u)
    if [ -z "$reference" ] || [ -n "$(cut -d' ' -f1 <<<"$reference" | uniq -d)" ]; then
        problems+=("$mode/$corner did not run: no single reference register for each clock in $effective")
        continue
    fi
    echo "$reference" >"$out/$mode.$corner.reference.txt"

    FLAT_PORT_REFERENCE="$(echo $reference)" \
    FLAT_LIBERTY="$(echo $liberty)" \
    FLAT_NETLISTS="$part_netlist $top_netlist" \
    FLAT_TOP=lnb_top \
    FLAT_BLOCK=lnb_part \
    FLAT_TOP_SPEF=$top_out/parasitics/$corner.spef \
    FLAT_BLOCK_SPEF=$part_out/parasitics/$corner.spef \
    FLAT_SDC="constraints/lnb_top_$mode.sdc $extra_sdc" \
    FLAT_CHECKS="$checks" \
    FLAT_REPORT=$out/$mode.$corner \
        sta -no_init -no_splash -threads "$threads" -exit $here/flat_timing.tcl >"$log" 2>&1
    status=$?

    unannotated=$(awk '/^ANNOTATION/ {print $3}' "$log")
    for check in $checks; do
        result=$(grep "^RESULT $check " "$log")
        if [ $status -ne 0 ] || [ -z "$result" ]; then
            problems+=("$mode/$corner $check did not run (see $log)")
            continue
        fi
        read -r _ _ _ wns _ tns _ failing <<<"$result"
        printf '%-6s %-6s %-6s %12s %14s %8s %12s\n' "$mode" "$corner" "$check" "$wns" "$tns" "$failing" "$unannotated" \
            | tee -a "$out/summary.txt"
        if awk -v wns="$wns" 'BEGIN { exit !(wns < 0) }'; then
            problems+=("$check misses in $mode/$corner (wns $wns ps, $failing endpoints, paths in $out/$mode.$corner.$check.paths.txt)")
        fi
    done
    if [ -n "$unannotated" ] && [ "$unannotated" -gt 0 ]; then
        problems+=("$mode/$corner: $unannotated drivers without parasitics")
    fi
done

if [ ${#problems[@]} -gt 0 ]; then
    printf '%s\n' "${problems[@]}"
    fail "${problems[0]}"
fi
echo "FLAT TIMING PASS: setup at SS, hold at SS and FF, func and shift"
