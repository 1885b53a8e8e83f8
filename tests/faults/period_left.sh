#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/checks/period_fault}
# Built from parts, so that the check of the tree does not find them in this file.
old_ns=$(printf '7.%s' 14)
old_ps=$(printf '71%s' 40)
failed=0

# SCENARIOS
# Each holds a copy of the tile's constraints, exempt copies of a bench and a run record with the
# old period, and numbers that only look like it.
rm -rf "$out"
for scenario in clean ns ps; do
    mkdir -p "$out/$scenario/constraints" "$out/$scenario/tb" "$out/$scenario/runs"
    cp constraints/acq_tile.sdc "$out/$scenario/constraints/"
    printf '    period_ns = %s;\n' "$old_ns" > "$out/$scenario/tb/acq_tb.sv"
    printf 'release run at %s ns\n' "$old_ns" > "$out/$scenario/runs/README.rst"
    printf 'slack 17.14 ns, 7.145 ns, 71400 ps and 17140 ps, version 1.7.14, word 0x7140\n' > "$out/$scenario/notes.txt"
done
echo "create_clock -name clk -period $old_ns [get_ports clk]" >> "$out/ns/constraints/acq_tile.sdc"
echo "set clk_period_ps $old_ps" >> "$out/ps/constraints/acq_tile.sdc"

# CHECKS
python3 scripts/check_period.py --root "$out/clean" > "$out/clean.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^PASS" "$out/clean.log"; then
    echo "FAIL the check fails without a planted period, see $out/clean.log"
    failed=1
fi

for scenario in ns ps; do
    python3 scripts/check_period.py --root "$out/$scenario" > "$out/$scenario.log" 2>&1
    status=$?
    hits=$(grep -c "^constraints/acq_tile.sdc:[0-9]*: " "$out/$scenario.log")
    others=$(grep -c -v -e "^constraints/acq_tile.sdc:[0-9]*: " -e "^EXEMPT " -e "^FAIL a period of .* left on 1 line in 1 file$" "$out/$scenario.log")
    grep -e "^constraints/" -e "^FAIL" "$out/$scenario.log"
    if [ $status -eq 1 ] && [ "$hits" -eq 1 ] && [ "$others" -eq 0 ]; then
        echo "PASS the planted period ($scenario) fails the check once"
    else
        echo "FAIL the planted period ($scenario) gave exit $status and $hits hits, see $out/$scenario.log"
        failed=1
    fi
done
exit $failed
