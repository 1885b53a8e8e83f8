#!/usr/bin/env bash
# Landing checks, each a step that passes or fails; the last line counts them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    local log="build/ci/${name}.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS ${name} ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="${failures} ${name}"
        echo "FAIL ${name} ($((SECONDS - start)) s), last lines of ${log}:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# An early run's best verdict is PARTIAL, which exits 0 like a FAIL-free run does.
early() {
    "$@" && grep -q "^SIGNOFF PARTIAL" "$log"
}

# FUNCTION AND SPECIFICATION
# The two levels' function checks run side by side, seven cores each.
function_checks() {
    signoff run signoff/acq_tile.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci-tile-function > build/ci/tile-function.out 2>&1 &
    local tile=$!
    signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci-top-function > build/ci/top-function.out 2>&1
    local top=$?
    wait $tile
    local tile_status=$?
    cat build/ci/tile-function.out build/ci/top-function.out
    [ $tile_status -eq 0 ] && [ $top -eq 0 ]
}
step function function_checks

# RESET PULSE
step reset-pulse make reset-pulse
step reset-pulse-fault make reset-pulse-fault

# CLOCK PERIOD
step period make check-period
step period-fault make check-period-fault

# RELEASED CHANGES
# Each released change's bench on its patched sources.
change_bench() {
    make eco-sources ECO_DIR="eco/$1" && signoff run "signoff/acq_$1.toml" --only design,bench -j 8 --out "build/signoff/ci-$1"
}
for change in eco/*/rtl.patch; do
    [ -e "$change" ] || continue
    name=$(basename "$(dirname "$change")")
    step "$name-bench" change_bench "$name"
done

# TILE FLOW THROUGH GLOBAL PLACEMENT
step tile-global-place make tile-global-place
step tile-equivalence make tile-equivalence
step tile-floorplan-check make tile-check
step tile-floorplan-fault make tile-check-fault

# CONSTRAINTS BEFORE ROUTING
step tile-early early make tile-early
step top-early early make top-early
step top-floorplan-check make top-check
step top-floorplan-fault make top-check-fault

echo "failed steps:${failures:- none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
