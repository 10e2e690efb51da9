#!/usr/bin/env bash
# DRC window seeds

set -uo pipefail

if [ $# -lt 5 ] || [ $# -gt 6 ]; then
    echo "usage: $0 PROJECT_ROOT OUT_FOLDER FIRST_SEED LAST_SEED PARALLEL [CONFIG]"
    echo "DRC SEEDS FAIL"
    exit 2
fi
for number in "$3" "$4" "$5"; do
    if ! [[ $number =~ ^[0-9]+$ ]]; then
        echo "drc seeds: $number is not a whole number"
        echo "DRC SEEDS FAIL"
        exit 2
    fi
done
if [ "$3" -gt "$4" ] || [ "$5" -lt 1 ]; then
    echo "drc seeds: seeds $3 to $4 with $5 at once is no range"
    echo "DRC SEEDS FAIL"
    exit 2
fi

root=$(cd "$1" && pwd) || { echo "DRC SEEDS FAIL"; exit 2; }
mkdir -p "$2" && out=$(cd "$2" && pwd) || { echo "DRC SEEDS FAIL"; exit 2; }
first=$3
last=$4
parallel=$5
config=${6:-signoff/latur_sc.toml}
tally=$(cd "$(dirname "$0")" && pwd)/drc_windows.py

# Each run takes two cores, so PARALLEL runs take twice as many.
cores=${DRC_CORES:-2}

echo "drc seeds: $root, $config, seeds $first to $last, $parallel at once with -j $cores, into $out"

# Run one seed and judge its folder
run_seed() {
    local seed=$1
    local folder=$out/seed_$seed
    local log=$out/seed_$seed.log
    local status
    local windows
    local bad=0
    echo "drc seeds: seed $seed started"
    (cd "$root" && signoff run "$config" --only drc --seed "$seed" -j "$cores" --out "$folder") > "$log" 2>&1
    status=$?
    windows=$(compgen -G "$folder/drc/window*.gds" | wc -l)

    # Print the seed's figures
    if [ -f "$folder/report.json" ]; then
        python3 - "$folder/report.json" "$seed" "$windows" <<'END'
import json
import sys
report, seed, windows = sys.argv[1:]
figures = json.load(open(report))["checks"].get("drc", {}).get("figures", {})
beyond = figures.get("drc_violations", {}).get("value", "no")
stock = figures.get("drc_stock_markers", {}).get("value", "no")
print(f"drc seeds: seed {seed}: {windows} windows, {beyond} markers beyond the stock rules, {stock} stock markers")
END
    fi

    # Judge the run and its window files
    if [ "$status" -ne 0 ]; then
        echo "drc seeds: seed $seed FAIL, signoff exit $status: $(tail -n 1 "$log")"
        bad=1
    fi
    if [ "$windows" -eq 0 ]; then
        echo "drc seeds: seed $seed FAIL, $folder/drc holds no window files"
        bad=1
    fi
    return "$bad"
}

# Keep PARALLEL runs going
failed=0
running=0
collect() {
    wait -n
    [ $? -eq 0 ] || failed=$((failed + 1))
    running=$((running - 1))
}
for seed in $(seq "$first" "$last"); do
    while [ "$running" -ge "$parallel" ]; do
        collect
    done
    run_seed "$seed" &
    running=$((running + 1))
done
while [ "$running" -gt 0 ]; do
    collect
done

total=$((last - first + 1))
if [ "$failed" -gt 0 ]; then
    echo "drc seeds: $failed of $total seeds failed, so the windows are not tallied"
    echo "DRC SEEDS FAIL"
    exit 1
fi

# Tally the windows of every seed
runs=()
for seed in $(seq "$first" "$last"); do
    runs+=("$seed=$out/seed_$seed")
done
list=$out/windows_${first}_${last}.txt
echo "drc seeds: tallying the windows of $total seeds"
python3 "$tally" --undrawn "$root/build/latur_sc/final.def" "${runs[@]}" > "$list"
status=$?
grep -v "undrawn column" "$list"
if [ "$status" -ne 0 ]; then
    echo "DRC SEEDS FAIL"
    exit 1
fi
echo "drc seeds: undrawn windows listed in $list"
echo "DRC SEEDS PASS: $total seeds"
