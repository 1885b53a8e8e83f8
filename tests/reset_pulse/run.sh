#!/usr/bin/env bash
set -u

# An RTL folder given on the command line is taken from the caller's folder, and
# any further arguments are plusargs of the bench.
if [ $# -gt 0 ]; then
    if ! rtl=$(cd -- "$1" 2>/dev/null && pwd); then
        echo "RESET PULSE FAIL no RTL folder $1"
        exit 1
    fi
    shift
fi
cd "$(dirname "$0")/../.."
rtl=${rtl:-$PWD/rtl}

scratch=${RESET_PULSE_SCRATCH:-build/reset_pulse}
hook=${SIMULATOR_HOOK:-tools/simulate.sh}
list=$scratch/reset_pulse.f
time_limit=900
# The fine phase sweep runs the link and fabric parts at eight times as many phases.
for argument in "$@"; do
    [ "$argument" = "+phases=fine" ] && time_limit=7200
done
mkdir -p "$scratch/logs"
printf '%s\n' "-y $rtl" "+libext+.sv" tests/reset_pulse/reset_pulse_tb.sv > "$list"
passed=0
failed=0

timed() {
    local log=$1
    shift
    local start
    start=$(date +%s.%N)
    timeout "$time_limit" "$@" > "$log" 2>&1
    local status=$?
    seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
    return $status
}

# A run passes when it exits 0, says RESET PULSE PASS and reports no error.
report() {
    local simulator=$1
    local log=$2
    local status=$3
    grep -e "^phase " -e "^late phase " -e "^fabric phase " -e "^status phase " -e "^scan bypass" -e "^RESET PULSE" -e "STARTs did not" -e "came out at" "$log" | sed "s/^/$simulator: /"
    if [ "$status" -eq 0 ] && grep -qx "RESET PULSE PASS" "$log" \
        && ! grep -q -e "RESET PULSE FAIL" -e "^%Error" -e "^%Fatal" "$log"; then
        passed=$((passed + 1))
        echo "$simulator: PASS in $seconds s"
    else
        failed=$((failed + 1))
        echo "$simulator: FAIL in $seconds s (exit $status), see $log"
        [ "$status" -eq 124 ] && echo "$simulator: stopped after $time_limit s"
        grep -m 3 -e "^%Error" -e "^%Fatal" -e "rror" "$log" | sed "s/^/$simulator: /"
    fi
}

echo "RTL from $rtl"

# VERILATOR
if timed "$scratch/logs/verilator_build.log" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -f "$list" \
    --top-module reset_pulse_tb --Mdir "$scratch/verilator" -o reset_pulse -j 4; then
    build_seconds=$seconds
    timed "$scratch/logs/verilator.log" "$scratch/verilator/reset_pulse" "$@"
    status=$?
    echo "verilator: build $build_seconds s, run $seconds s"
    seconds=$(awk -v build="$build_seconds" -v run="$seconds" 'BEGIN { printf "%.1f", build + run }')
    report verilator "$scratch/logs/verilator.log" $status
else
    failed=$((failed + 1))
    echo "verilator: FAIL the bench does not build, see $scratch/logs/verilator_build.log"
fi

# SIMULATOR
# The hook takes the file list, the top, a cache folder and the plusargs.
if [ -f "$hook" ]; then
    timed "$scratch/logs/simulator.log" bash "$hook" "$list" reset_pulse_tb "$scratch/simulator" "$@"
    report simulator "$scratch/logs/simulator.log" $?
else
    failed=$((failed + 1))
    echo "simulator: FAIL no simulator hook $hook"
fi

if [ "$failed" -eq 0 ] && [ "$passed" -eq 2 ]; then
    echo "RESET PULSE PASS in both simulators"
else
    echo "RESET PULSE FAIL in $failed of 2 simulators"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 2 ]
