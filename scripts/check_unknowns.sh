#!/usr/bin/env bash
set -u
out=$1
rtl=$2
run=$3

period_ns=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' designs/acq_top.json)
if [ -z "$period_ns" ]; then
    echo "FAIL no clk period in designs/acq_top.json"
    exit 1
fi

rm -rf "$out"
mkdir -p "$out"
sed -e "s|^-y rtl\$|-y $rtl|" tb/bench.f > "$out/files.f"
echo tests/unknowns/unknowns_monitor.sv >> "$out/files.f"
bash "$SIMULATOR_HOOK" "$out/files.f" acq_tb "$out/cache" "+test=$run" "+period_ns=$period_ns" > "$out/sim.log" 2>&1
status=$?

grep -E "^(PASS|FAIL) |^first unknown" "$out/sim.log"
grep -m 3 "^BENCH FAIL" "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q "^UNKNOWNS PASS" "$out/sim.log"; then
    echo "FAIL unknown control outputs after reset in run $run, see $out/sim.log"
    exit 1
fi
echo "PASS no unknown control output after reset in run $run"
