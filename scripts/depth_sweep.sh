#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# depth_sweep.sh : bench runs across replay queue depths
# ------------------------------------------------------------------------------
# Usage: scripts/depth_sweep.sh [DEPTH ...]. SWEEP_SEEDS adds random runs
# (such as "3 4 5"), SWEEP_JOBS sets the depths built and run side by side.

set -u
cd "$(dirname "$0")/.."

depths=${*:-8 10 12 16 24}
seeds=${SWEEP_SEEDS:-}
jobs=${SWEEP_JOBS:-3}
run_limit_s=${SWEEP_RUN_LIMIT_S:-300}
work=${BUILD:-build}/depth_sweep

# Runs
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
for seed in $seeds; do
    runs+=("+test=random +seed=$seed")
done

# One depth: a copy of the top with its default depth changed, since the
# bench instantiates the top without parameters.
sweep_depth() {
    local depth=$1
    local dir=$work/d$depth
    mkdir -p "$dir/rtl"
    sed -E "s/(parameter int REPLAY_DEPTH *= *)[0-9]+/\1$depth/" rtl/trm.sv > "$dir/rtl/trm.sv.new"
    grep -q "parameter int REPLAY_DEPTH = $depth\$" "$dir/rtl/trm.sv.new" || {
        echo "$depth|build: no REPLAY_DEPTH default|FAIL|-" > "$dir/result"
        return
    }
    cmp -s "$dir/rtl/trm.sv.new" "$dir/rtl/trm.sv" && rm "$dir/rtl/trm.sv.new" || mv "$dir/rtl/trm.sv.new" "$dir/rtl/trm.sv"

    local rtl_files
    rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    rtl_files=${rtl_files/rtl\/trm.sv/$dir/rtl/trm.sv}

    local bench=$dir/trm/sim/trm_tb
    if ! make --no-print-directory BUILD="$dir" RTL_FILES="$rtl_files" THREADS=1 "$bench" > "$dir/build.log" 2>&1; then
        echo "$depth|build|FAIL|-" > "$dir/result"
        return
    fi

    : > "$dir/result.new"
    local run log verdict gbps
    for run in "${runs[@]}"; do
        log=$dir/$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_' | sed 's/^_//').log
        timeout "$run_limit_s" "$bench" $run +period_ns=1.25 > "$log" 2>&1
        verdict=FAIL
        grep -qx "BENCH PASS" "$log" && verdict=pass
        gbps=$(awk '/^FIGURE hit_gbps/ { print $3 }' "$log")
        echo "$depth|${run//+/}|$verdict|${gbps:--}" >> "$dir/result.new"
    done
    mv "$dir/result.new" "$dir/result"
}

# Depths side by side
mkdir -p "$work"
running=0
for depth in $depths; do
    rm -f "$work/d$depth/result"
    sweep_depth "$depth" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# Table
status=0
printf '%-6s %-22s %-6s %s\n' depth run result hit_gbps
for depth in $depths; do
    [ -f "$work/d$depth/result" ] || echo "$depth|no result|FAIL|-" > "$work/d$depth/result"
    while IFS='|' read -r d run verdict gbps; do
        printf '%-6s %-22s %-6s %s\n' "$d" "$run" "$verdict" "$gbps"
        [ "$verdict" = pass ] || status=1
    done < "$work/d$depth/result"
done
exit $status
