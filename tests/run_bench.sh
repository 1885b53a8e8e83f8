#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

runs=(workload nnc1 late fraction spur verify backpressure fast resets control bus_error clock_hold)
period_ns=${PERIOD_NS:-$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' designs/acq_top.json)}
if [ -z "$period_ns" ]; then
    echo "FAIL no clk period in designs/acq_top.json"
    exit 1
fi
scratch=build/bench_scratch
hook=${SIMULATOR_HOOK:-tools/simulate.sh}
mkdir -p "$scratch/logs"
passed=0
failed=0

# A run passes when its last line before the simulator's own closing lines is BENCH PASS,
# and nothing failed on the way.
judge() {
    local log=$1
    local status=$2
    [ "$status" -eq 0 ] || return 1
    grep -q -e "BENCH FAIL" -e "^%Error" -e "^%Fatal" "$log" && return 1
    last=$(grep -v -e "^FIGURE " -e "^- " -e "^\s*$" -e "warning: " "$log" | tail -n 1)
    [ "$last" = "BENCH PASS" ]
}

report() {
    local simulator=$1
    local run=$2
    local log=$3
    local status=$4
    local seconds=$5
    if judge "$log" "$status"; then
        passed=$((passed + 1))
        printf '%-10s test=%-13s PASS %6s s\n' "$simulator" "$run" "$seconds"
    else
        failed=$((failed + 1))
        reason=$(grep -m 1 -e "BENCH FAIL" -e "^%Error" "$log" || tail -n 1 "$log")
        printf '%-10s test=%-13s FAIL %6s s  %s\n' "$simulator" "$run" "$seconds" "$reason"
    fi
}

timed() {
    local log=$1
    shift
    local start
    start=$(date +%s.%N)
    "$@" > "$log" 2>&1
    local status=$?
    seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
    return $status
}

# VERILATOR
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -f tb/bench.f --top-module acq_tb \
    --Mdir "$scratch/verilator" -o acq_bench -j 2 > "$scratch/logs/verilator_build.log" 2>&1; then
    for run in "${runs[@]}"; do
        log=$scratch/logs/verilator_$run.log
        timed "$log" "$scratch/verilator/acq_bench" "+test=$run" "+period_ns=$period_ns"
        report verilator "$run" "$log" $? "$seconds"
    done
else
    for run in "${runs[@]}"; do
        failed=$((failed + 1))
        printf '%-10s test=%-13s FAIL  the bench does not build, see %s\n' verilator "$run" "$scratch/logs/verilator_build.log"
    done
fi

# SIMULATOR
# The hook takes the file list, the top, a cache folder and the plusargs.
for run in "${runs[@]}"; do
    log=$scratch/logs/simulator_$run.log
    if [ -f "$hook" ]; then
        timed "$log" bash "$hook" tb/bench.f acq_tb "$scratch/simulator" "+test=$run" "+period_ns=$period_ns"
        report simulator "$run" "$log" $? "$seconds"
    else
        failed=$((failed + 1))
        printf '%-10s test=%-13s FAIL  no simulator hook %s\n' simulator "$run" "$hook"
    fi
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
