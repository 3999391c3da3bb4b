#!/usr/bin/env bash
# ==============================================================================
# run_bench.sh : build and run the top-level testbench with Verilator
# ==============================================================================
#
# Usage: scripts/sim/run_bench.sh [--parts N] [--model] [--init random] [--seed N]
#                                  [--random-starts N,N,...] [--out DIR] [--jobs N] [RUN ...]
#   --parts N          build a copy of the bench whose dut has NUM_PARTS = N
#   --model            run only the hand-computed checks of the reference model
#   --init random      start every run from random flop and memory contents
#   --seed N           start state seed of every run with --init random, by
#                      default a new one per run, printed with its verdict
#   --random-starts S  after the runs, each reset run again from the random
#                      start state of every seed in the list S
#   --out DIR          build and log folder instead of build/bench/...
#   RUN                plusargs of one run as one string ("+test=random +seed=3"),
#                      by default every entry of bench.plusargs in design.json
set -uo pipefail
cd "$(dirname "$0")/../.."

parts=""
model_only=0
init=zero
init_seed=""
out_dir=""
random_starts=""
jobs=2
runs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --parts) parts="$2"; shift 2 ;;
        --model) model_only=1; shift ;;
        --jobs)  jobs="$2"; shift 2 ;;
        --init)  init="$2"; shift 2 ;;
        --seed)  init_seed="$2"; shift 2 ;;
        --out)   out_dir="$2"; shift 2 ;;
        --random-starts) random_starts="$2"; shift 2 ;;
        *)       runs+=("$1"); shift ;;
    esac
done

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

design=design.json
mapfile -t rtl_files < <(jq -r '.files[]' "$design")
mapfile -t bench_files < <(jq -r '.bench.files[]' "$design")
bench_top=$(jq -r '.bench.top' "$design")
period_ns=$(jq -r '.clocks[0].period_ns' "$design")
model_files=(models/*.sv)
# kit cells that the RTL instantiates, modelled for the bench only
cell_files=(tb/lnb_sim_cells.sv)
if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(jq -r '.bench.plusargs[]' "$design")
fi
if [ -n "$random_starts" ] && ! printf '%s\n' "${runs[@]}" | grep -q reset; then
    echo "run_bench: no reset run to start from random state"
    exit 1
fi

out=build/bench/default
[ -z "$parts" ] || out=build/bench/parts$parts
[ -z "$out_dir" ] || out=$out_dir
mkdir -p "$out"

# The variant compiles a copy of the bench with the parameter on its dut line
if [ -n "$parts" ]; then
    variant_files=()
    for f in "${bench_files[@]}"; do
        copy="$out/$(basename "$f")"
        sed -E "s/^([[:space:]]*lnb_top)[[:space:]]+dut[[:space:]]*\(/\1 #(.NUM_PARTS($parts)) dut (/" "$f" >"$copy"
        variant_files+=("$copy")
    done
    grep -q "NUM_PARTS($parts)) dut" "$out/$(basename "${bench_files[-1]}")" \
        || { echo "run_bench: dut line not found in ${bench_files[-1]}"; exit 1; }
    bench_files=("${variant_files[@]}")
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
       --x-assign unique --x-initial unique -O2 --build-jobs "$jobs")

if [ "$model_only" -eq 1 ]; then
    verilator "${flags[@]}" --top-module lnb_ref_tb --Mdir "$out/obj_model" -o lnb_ref_tb \
        tb/lnb_ref_pkg.sv tb/lnb_ref_tb.sv >"$out/build_model.log" 2>&1 \
        || { tail -n 30 "$out/build_model.log"; exit 1; }
    "$out/obj_model/lnb_ref_tb" >"$out/model.log" 2>&1
    grep -v -e '^- ' "$out/model.log"
    [ "$(grep -v -e '^- ' "$out/model.log" | tail -n 1)" = "BENCH PASS" ]
    exit $?
fi

start=$(date +%s)
verilator "${flags[@]}" --top-module "$bench_top" --Mdir "$out/obj" -o "$bench_top" \
    "${rtl_files[@]}" "${model_files[@]}" "${cell_files[@]}" "${bench_files[@]}" >"$out/build.log" 2>&1 \
    || { grep -E "%Error" "$out/build.log" | head -n 30; echo "run_bench: build failed"; exit 1; }
echo "run_bench: built in $(( $(date +%s) - start )) s (log $out/build.log)"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Each entry runs from zero state when its start seed is empty
queue_runs=()
queue_seeds=()
for run in "${runs[@]}"; do
    queue_runs+=("$run")
    if [ "$init" = random ]; then
        queue_seeds+=("${init_seed:-$((RANDOM + 1))}")
    else
        queue_seeds+=("")
    fi
done
for start_seed in ${random_starts//,/ }; do
    for run in "${runs[@]}"; do
        case "$run" in
            *reset*) queue_runs+=("$run"); queue_seeds+=("$start_seed") ;;
        esac
    done
done

passed=0
failed=0
total_ms=0
for index in "${!queue_runs[@]}"; do
    run=${queue_runs[$index]}
    start_seed=${queue_seeds[$index]}
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    start_note=""
    if [ -n "$start_seed" ]; then
        start_state=(+verilator+rand+reset+2 +verilator+seed+"$start_seed")
        start_note="init seed $start_seed "
        name="$name,init=$start_seed"
    else
        start_state=(+verilator+rand+reset+0)
    fi
    log="$out/$name.log"
    begin_ns=$(date +%s%N)
    # shellcheck disable=SC2086
    "$out/obj/$bench_top" $run "${start_state[@]}" +period_ns="$period_ns" >"$log" 2>&1
    status=$?
    ms=$(( ($(date +%s%N) - begin_ns) / 1000000 ))
    total_ms=$((total_ms + ms))
    last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        verdict=FAIL
    fi
    figure=$start_note$(grep -h "^FIGURE" "$log" | tr '\n' ' ')
    printf '%-4s %-28s %6d.%03d s  %s\n' "$verdict" "$name" $((ms / 1000)) $((ms % 1000)) "$figure"
    [ "$verdict" = PASS ] || grep -e "BENCH FAIL" -e "%Error" "$log" | head -n 8 | sed 's/^/       /'
done
printf 'run_bench: runs took %d.%03d s together\n' $((total_ms / 1000)) $((total_ms % 1000))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
