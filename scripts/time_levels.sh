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
# Each level reads at each corner the file given on the command line, else the scaled copy that
# sign-off reads, else the placement's estimate. The estimate is written once and takes the
# corner's scale on its *C_UNIT line, as the copies do. parasitics.txt lists every read that a
# session is to make, and the judge holds each session's log against it.
for corner in "${corners[@]}"; do
    scale="SCALE_$corner"
    if [ -z "${!scale:-}" ]; then
        echo "FAIL no capacitance scale for the $corner corner"
        exit 1
    fi
done

estimate() {
    local level=$1
    local corner=$2
    local scale=$3
    local db=$tile_db
    [ "$level" = top ] && db=$top_db
    local nominal="$out/${level}_estimate.spef"
    if [ ! -f "$nominal" ]; then
        LIBERTY="$LIBS_typ" DB="$db" RC="$RC" SPEF="$nominal" $PNR scripts/estimate_parasitics.tcl \
            > "$out/${level}_estimate.log" 2>&1 || return 1
    fi
    sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" "$nominal" > "$out/${level}_estimate_$corner.spef"
    grep -q "^\*C_UNIT $scale PF" "$out/${level}_estimate_$corner.spef"
}

# Sets origin and spef for a level at a corner.
choose() {
    local level=$1
    local corner=$2
    local given="${level^^}_SPEF_$corner"
    local scaled="${level^^}_SCALED_$corner"
    local scale="SCALE_$corner"
    if [ -n "${!given:-}" ]; then
        origin=given
        spef=${!given}
    elif [ -n "${!scaled:-}" ]; then
        origin=scaled
        spef=${!scaled}
    else
        origin=estimate
        spef="$out/${level}_estimate_$corner.spef"
        estimate "$level" "$corner" "${!scale}"
    fi
}

# $1 session, $2 instance or -, $3 origin, $4 file, at the corner of the loop below.
record() {
    local scale="SCALE_$corner"
    echo "$corner $1 $2 $3 ${!scale} $4" >> "$out/parasitics.txt"
}

# SESSIONS
# Each corner is timed alone: the tile with its own constraints, the top with the tile's
# timing view, and both levels flat with the top's constraints. The tile's views hold func
# mode only, so shift mode has the flat session alone.
for corner in "${corners[@]}"; do
    libs="LIBS_$corner"
    choose tile "$corner" || { echo "FAIL no parasitics for the tile at $corner"; exit 1; }
    tile_origin=$origin
    tile_spef=$spef
    choose top "$corner" || { echo "FAIL no parasitics for the top at $corner"; exit 1; }
    top_origin=$origin
    top_spef=$spef
    echo "$corner: tile $tile_spef ($tile_origin), top $top_spef ($top_origin)"

    if [ "$mode" = func ]; then
        record tile - "$tile_origin" "$tile_spef"
        record top - "$top_origin" "$top_spef"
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
    record flat - "$top_origin" "$top_spef"
    for instance in $instances; do
        parasitics="$parasitics $instance $tile_spef"
        record flat "$instance" "$tile_origin" "$tile_spef"
    done
    LIBERTY="${!libs}" NETLISTS="$out/tile.v $out/top.v" DESIGN=acq_top PARASITICS="$parasitics" \
        SDC=constraints/acq_top.sdc INSTANCES="$instances" env $figures \
        $PNR scripts/time_level.tcl > "$out/${corner}_flat.log" 2>&1
done
