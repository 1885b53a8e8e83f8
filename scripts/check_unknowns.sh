#!/usr/bin/env bash
set -u
out=$1
rtl=$2
run=$3

rm -rf "$out"
mkdir -p "$out"
sed -e "s|^-y rtl\$|-y $rtl|" tb/bench.f > "$out/files.f"
echo tests/unknowns/unknowns_monitor.sv >> "$out/files.f"
bash "$SIMULATOR_HOOK" "$out/files.f" acq_tb "$out/cache" "+test=$run" +period_ns=7.14 > "$out/sim.log" 2>&1
status=$?

grep -E "^(PASS|FAIL) |^first unknown" "$out/sim.log"
grep -m 3 "^BENCH FAIL" "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q "^UNKNOWNS PASS" "$out/sim.log"; then
    echo "FAIL unknown control outputs after reset in run $run, see $out/sim.log"
    exit 1
fi
echo "PASS no unknown control output after reset in run $run"
