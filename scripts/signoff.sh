#!/usr/bin/env bash
# Full sign-off: the layout to GDS, the sign-off command, then the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
logs=build/signoff-own
final=build/layout/7_eco
mkdir -p "$logs"
passed=0
failed=0
failures=()

check() {
    local name="$1"
    shift
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name, log in $logs/$name.log"
        tail -n 15 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# the sign-off passes only with its own verdict line
# RECORD=1 writes the run's figures to runs/signoff.csv, to be committed after a change that moves them
# RELEASE=1 applies the release bars, under which no item may stay open
signoff_pass() {
    local options=()
    if [ "${RECORD:-0}" = 1 ]; then
        options+=(--record)
    fi
    if [ "${RELEASE:-0}" = 1 ]; then
        options+=(--release)
    fi
    signoff run signoff/tcb.toml -j "$threads" "${options[@]}" 2>&1 | tee "$logs/signoff.txt"
    grep -q '^SIGNOFF PASS' "$logs/signoff.txt"
}

make eco gds handoff THREADS="$threads" || exit 1

check signoff signoff_pass
check scan-shift make scan-shift NETLIST="$final.v"
check reset-xcheck make reset-xcheck
check reset-xcheck-netlist make reset-xcheck-netlist NETLIST="$final.v"
check clock-report make clock-report
check vt-share make vt-share
check track-table make track-table
check timing-views make timing-views
check floorplan make check-floorplan

if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
