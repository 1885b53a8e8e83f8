#!/usr/bin/env bash
# Each planted fault goes into a copy of the RTL, and the bench part that covers it must fail
# on it in both simulators with the line named here. The copies run side by side.
set -u
cd "$(dirname "$0")/../.."

folder=build/reset_pulse_fault

# name, RTL file, bench part, line that the run must print
faults=(
    "stale_request config_receiver link phase .*: [1-9][0-9]* of [0-9]+ took the command"
    "early_arming config_receiver link phase .*: [1-9][0-9]* of [0-9]+ took the command"
    "short_settle config_sender link (late )?phase .* [1-9][0-9]* dropped before their acknowledge"
    "fabric_one_cycle_settle config_sender fabric fabric phase .* [1-9][0-9]* dropped before their acknowledge"
    "status_reset status_sender status status phase .*: [1-9][0-9]* of [0-9]+ mixed copies"
    "bypass_stuck reset_sync bypass scan bypass: [1-9][0-9]* faults"
)

rm -rf "$folder"
status=0
pids=()
for fault in "${faults[@]}"; do
    read -r name file part expected <<< "$fault"
    mkdir -p "$folder/$name"
    cp -r rtl "$folder/$name/"
    sed -i -f "tests/faults/reset_pulse_$name.sed" "$folder/$name/rtl/$file.sv"
    if cmp -s "rtl/$file.sv" "$folder/$name/rtl/$file.sv"; then
        echo "$name: FAIL the fault does not change rtl/$file.sv"
        status=1
        continue
    fi
    RESET_PULSE_SCRATCH="$folder/$name/sim" tests/reset_pulse/run.sh "$folder/$name/rtl" "+part=$part" \
        > "$folder/$name/run.log" 2>&1 &
    pids+=("$!")
done
wait "${pids[@]}"

# A fault is seen when its run fails and prints its line.
for fault in "${faults[@]}"; do
    read -r name file part expected <<< "$fault"
    log="$folder/$name/run.log"
    [ -f "$log" ] || continue
    if grep -q "^RESET PULSE PASS" "$log"; then
        echo "$name: FAIL the bench passes with the fault"
        status=1
    elif grep -q -E "^verilator: $expected" "$log" && grep -q -E "^simulator: $expected" "$log"; then
        echo "$name: seen"
        grep -m 2 -E "^(verilator|simulator): $expected" "$log" | sed "s/^/    /"
    else
        echo "$name: FAIL the run printed no line like '$expected' in both simulators, see $log"
        status=1
    fi
done
[ $status -eq 0 ] && echo "RESET PULSE FAULTS all seen" || echo "RESET PULSE FAULTS not all seen"
exit $status
