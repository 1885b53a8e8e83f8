#!/usr/bin/env bash
set -u
out=$1
tile_db=$2
top_db=$3
mode=${MODE:-func}
corners=(slow fast typ)
instances="u_tile0 u_tile1 u_tile2 u_tile3"

# Shift mode is judged on setup at the slow corner and hold at the fast one, flat only.
case $mode in
    func) ;;
    shift) corners=(slow fast) ;;
    *) echo "FAIL unknown mode $mode"; exit 1 ;;
esac
export SIGNOFF_MODE=$mode

rm -rf "$out"
mkdir -p "$out"
status=0

# NETLISTS
for level in tile top; do
    db=$tile_db
    [ "$level" = top ] && db=$top_db
    if [ ! -f "$db" ]; then
        echo "FAIL $level: no database $db"
        status=1
        continue
    fi
    fault=
    [ "$level" = tile ] && [ -n "${TILE_FAULT:-}" ] && fault="FAULT=$TILE_FAULT"
    [ "$level" = top ] && [ -n "${TOP_FAULT:-}" ] && fault="FAULT=$TOP_FAULT"
    env DB="$db" NETLIST="$out/$level.v" $fault $PNR scripts/level_netlist.tcl > "$out/$level.netlist.log" 2>&1 || status=1
done
[ $status -eq 0 ] || exit 1

# PARASITICS
spef() {
    local level=$1
    local corner=$2
    local variable="${level^^}_SPEF_$corner"
    local given=${!variable:-}
    if [ -n "$given" ]; then
        echo "$given"
        return
    fi
    local db=$tile_db
    [ "$level" = top ] && db=$top_db
    local estimate="$out/${level}_estimate.spef"
    if [ ! -f "$estimate" ]; then
        LIBERTY="$LIBS_typ" DB="$db" RC="$RC" SPEF="$estimate" $PNR scripts/estimate_parasitics.tcl \
            > "$out/${level}_estimate.log" 2>&1 || return 1
    fi
    echo "$estimate"
}

# SESSIONS
# Each corner is timed alone: the tile with its own constraints, the top with the tile's
# timing view, and both levels flat with the top's constraints. The tile's views hold func
# mode only, so shift mode has the flat session alone.
for corner in "${corners[@]}"; do
    libs="LIBS_$corner"
    tile_spef=$(spef tile "$corner") || { echo "FAIL no parasitics for the tile"; exit 1; }
    top_spef=$(spef top "$corner") || { echo "FAIL no parasitics for the top"; exit 1; }
    echo "$corner: tile $tile_spef, top $top_spef"

    if [ "$mode" = func ]; then
        LIBERTY="${!libs}" NETLISTS="$out/tile.v" DESIGN=acq_tile PARASITICS="- $tile_spef" \
            SDC=constraints/acq_tile.sdc $PNR scripts/time_level.tcl > "$out/${corner}_tile.log" 2>&1

        LIBERTY="${!libs} $TILE_VIEWS/acq_tile_$corner.lib" NETLISTS="$out/top.v" DESIGN=acq_top \
            PARASITICS="- $top_spef" SDC=constraints/acq_top.sdc \
            $PNR scripts/time_level.tcl > "$out/${corner}_top.log" 2>&1
        figures="CLOCK_FIGURES=1"
    else
        figures="SCAN_FIGURES=1"
    fi

    parasitics="- $top_spef"
    for instance in $instances; do
        parasitics="$parasitics $instance $tile_spef"
    done
    LIBERTY="${!libs}" NETLISTS="$out/tile.v $out/top.v" DESIGN=acq_top PARASITICS="$parasitics" \
        SDC=constraints/acq_top.sdc INSTANCES="$instances" env $figures \
        $PNR scripts/time_level.tcl > "$out/${corner}_flat.log" 2>&1
done
