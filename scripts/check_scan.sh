#!/usr/bin/env bash
set -u
out=$1
tile_db=$2
top_db=${3:-}
failures=0

fail() {
    echo "FAIL $*"
    failures=$((failures + 1))
}

# NETLISTS AND CHAIN LENGTHS
rm -rf "$out"
mkdir -p "$out"
levels=(tile)
[ -n "$top_db" ] && levels+=(top)
for level in "${levels[@]}"; do
    db=$tile_db
    [ "$level" = top ] && db=$top_db
    if [ ! -f "$db" ]; then
        fail "$level: no database $db"
        continue
    fi
    tile_lengths=
    [ "$level" = top ] && tile_lengths="TILE_LENGTHS=$out/tile.lengths"
    env DB="$db" NETLIST="$out/$level.v" LENGTHS="$out/$level.lengths" $tile_lengths \
        ${FAULT:+FAULT=$FAULT} $PNR scripts/scan_netlist.tcl > "$out/$level.netlist.log" 2>&1
    status=$?
    grep -E "^(FAIL )?chain " "$out/$level.netlist.log" | sed "s/^/$level /"
    if [ $status -ne 0 ] || [ ! -s "$out/$level.v" ] || grep -q "^FAIL" "$out/$level.netlist.log"; then
        fail "$level: the chains could not be traced in $db, see $out/$level.netlist.log"
        continue
    fi

    echo "     $level: $db"

    # SHIFT
    files=(tb/scan_chains.sv "tb/scan_${level}_tb.sv" "$out/$level.v")
    [ "$level" = top ] && files+=("$out/tile.v")
    $NETSIM "scan_${level}_tb" "$out/cache_$level" "$THREADS" "${files[@]}" $CELL_MODELS \
        -f "$out/$level.lengths" > "$out/$level.sim.log" 2>&1
    status=$?
    grep -E "^(PASS|FAIL) chain" "$out/$level.sim.log" | sed "s/^\(PASS\|FAIL\) /\1 $level /"
    if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$out/$level.sim.log"; then
        fail "$level: shift simulation, see $out/$level.sim.log"
    else
        echo "PASS $level: $(grep '^SCAN PASS' "$out/$level.sim.log" | cut -d' ' -f3-) shift the pattern through"
    fi
done

if [ $failures -gt 0 ]; then
    echo "scan check: $failures failed"
    exit 1
fi
echo "scan check: all chains of ${levels[*]} pass"
