#!/usr/bin/env bash
# ==============================================================================
# run.sh : four-state simulation of the control outputs after reset
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."

usage="usage: run.sh --out DIR [--rtl DIR] [--odb FILE | --netlist FILE]... [--cycles N] [--seed N] [--power-up STATE]... [--dump START:STOP]"
here=scripts/checks/four_state
out=""
rtl_dir=rtl
databases=()
netlists=()
cycles=1000
seed=1
power_ups=()
dump=""
while [ $# -gt 0 ]; do
    case "$1" in
        --out)      out="$2"; shift 2 ;;
        --rtl)      rtl_dir="$2"; shift 2 ;;
        --odb)      databases+=("$2"); shift 2 ;;
        --netlist)  netlists+=("$2"); shift 2 ;;
        --cycles)   cycles="$2"; shift 2 ;;
        --seed)     seed="$2"; shift 2 ;;
        --power-up) power_ups+=("$2"); shift 2 ;;
        --dump)     dump="$2"; shift 2 ;;
        *)          echo "$usage"; echo "FOUR STATE FAIL: unknown argument $1"; exit 1 ;;
    esac
done

view=rtl
[ $((${#databases[@]} + ${#netlists[@]})) -eq 0 ] || view=netlist

# Gate-level logic holds an unknown start value where silicon settles (a flop
# whose next state reconverges on its own output), so the netlist starts from
# known values instead, and a start value that reaches an output shows as a
# difference between the runs.
if [ ${#power_ups[@]} -eq 0 ]; then
    power_ups=(unknown)
    [ "$view" = rtl ] || power_ups=(zero one random:1 random:2)
fi

fail() {
    echo "FOUR STATE FAIL ($view): $*"
    exit 1
}

[ -n "$out" ] || { echo "$usage"; fail "missing --out"; }
for state in "${power_ups[@]}"; do
    [[ "$state" =~ ^(unknown|zero|one|random:[0-9]+)$ ]] || fail "unknown power-up state $state"
done
[[ -z "$dump" || "$dump" =~ ^[0-9.]+:[0-9.]+$ ]] || fail "dump window $dump is not START:STOP in ns"
for tool in python3 jq iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ "$view" = rtl ] || command -v openroad >/dev/null || fail "openroad not found"
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Start values
# ------------------------------------------------------------------------------

# Memory words and read registers take their start value from power_up.v.
mkdir -p "$out/models"
memory_models=()
for model in models/*.sv; do
    [ -f "$model" ] || fail "no macro models under models/"
    copy=$out/models/$(basename "$model")
    sed -E "s/^( +(mem\[i\]|rd_out|rdata_out)) = '0;/\1 = four_state_power_up.word('0);/" "$model" >"$copy"
    [ "$(grep -c four_state_power_up "$copy")" -eq 2 ] || fail "no start values found in $model"
    memory_models+=("$copy")
done

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

if [ "$view" = rtl ]; then
    mapfile -t sources < <(jq -r '.files[]' design.json | sed "s|^rtl/|$rtl_dir/|")
    [ ${#sources[@]} -gt 0 ] || fail "no RTL files in design.json"
    for source in "${sources[@]}"; do
        [ -f "$source" ] || fail "no RTL file $source"
    done
    sources+=("$here/icg_model.v")
else
    source scripts/checks/scan_shift/gate_views.sh
    sed -E "s/^  reg (state|open);$/  reg \1;\n  initial \1 = four_state_power_up.word('x);/" \
        "$out/cells.v" >"$out/cells_power_up.v"
    holders=$(grep -cE '^  reg (state|open);$' "$out/cells.v")
    [ "$(grep -c four_state_power_up "$out/cells_power_up.v")" -eq "$holders" ] \
        || fail "start values not set in $out/cells_power_up.v"
    sources=("${netlists[@]}" "$out/cells_power_up.v")
fi

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb -s four_state_power_up \
    $here/four_state_tb.sv $here/power_up.v "${memory_models[@]}" "${sources[@]}" >"$out/compile.log" 2>&1 \
    || { grep ': error' "$out/compile.log" | head -10; fail "simulation did not compile (see $out/compile.log)"; }

# A zero-delay loop keeps the time from advancing, so the run is bounded.
limit=300
[ "$view" = rtl ] || limit=3600
expected=7

for state in "${power_ups[@]}"; do
    name=${state/:/}
    log=$out/simulation.$name.log
    power_up_seed=1
    [[ "$state" != random:* ]] || power_up_seed=${state#random:}
    dump_args=()
    [ -z "$dump" ] || dump_args=(+dump="$out/dump.$name.vcd" +dump_start="${dump%:*}" +dump_stop="${dump#*:}")
    timeout $limit vvp -n "$out/four_state.vvp" +seed="$seed" +cycles="$cycles" \
        +power_up="${state%%:*}" +power_up_seed="$power_up_seed" +record="$out/record.$name" \
        "${dump_args[@]}" >"$log" 2>&1
    status=$?
    [ $status -ne 124 ] || fail "simulation did not finish in $limit s, a zero-delay loop is likely (see $log)"
    grep -qx "power-up state $state" "$log" || fail "power-up state $state not applied (see $log)"
    echo "power-up $state"
    grep -E '^(unknown|RESULT)' "$log"

    results=$(grep -c '^RESULT' "$log")
    [ "$results" -eq "$expected" ] || fail "$results of $expected outputs reported (see $log)"
    unchecked=$(awk '/^RESULT/ && $4 == 0' "$log" | wc -l)
    [ "$unchecked" -eq 0 ] || fail "$unchecked outputs never checked"
    unknown=$(awk '/^RESULT/ && $6 != 0 {print $2}' "$log" | paste -sd ' ')
    [ -z "$unknown" ] || fail "unknown after reset: $unknown (power-up $state)"
    [ -s "$out/record.$name" ] || fail "no record of the outputs (see $log)"
done

# ------------------------------------------------------------------------------
# Power-up states compared
# ------------------------------------------------------------------------------

reference=${power_ups[0]}
for state in "${power_ups[@]:1}"; do
    first=$out/record.${reference/:/}
    second=$out/record.${state/:/}
    [ "$(wc -l <"$first")" -eq "$(wc -l <"$second")" ] || fail "records of $reference and $state differ in length"
    reached=$(paste -d ' ' "$first" "$second" | awk '
        $1 == "names" { for (field = 3; field <= NF / 2; field++) names[$2, field - 2] = $field; next }
        $1 != $4 || $2 != $5 { printf "records out of step at line %d ", NR; exit }
        $3 != $6 {
            for (position = 1; position <= length($3); position++) {
                name = names[$1, position]
                if (substr($3, position, 1) != substr($6, position, 1) && !(name in seen)) {
                    seen[name] = 1
                    printf "%s (%s cycle %d) ", name, $1, $2
                }
            }
        }')
    [ -z "$reached" ] || fail "power-up state reaches: ${reached% } ($reference against $state)"
done

echo "FOUR STATE PASS ($view): $expected control outputs known for $cycles cycles after reset, seed $seed," \
    "power-up ${power_ups[*]}"
