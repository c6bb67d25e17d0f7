#!/usr/bin/env bash
# Full sign-off of the eight layouts: revision 1 (release 1.0), its drop-red ECO (release 1.1),
# revision 2 laid out in full (release 1.2), the 1.2 GHz grade (release 1.3), the grade's spare-cell
# base and revision 3 made on it in metal only (release 1.4), the compact derivative (release 1.5)
# and revision 4 made on it in metal only (release 1.6), each to GDS, then the sign-off command and
# the project's own checks.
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
    local config="$1"
    local options=()
    if [ "${RECORD:-0}" = 1 ]; then
        options+=(--record)
    fi
    if [ "${RELEASE:-0}" = 1 ]; then
        options+=(--release)
    fi
    signoff run "signoff/$config.toml" -j "$threads" "${options[@]}" 2>&1 | tee "$logs/$config.txt"
    grep -q '^SIGNOFF PASS' "$logs/$config.txt"
}

# release 1.0, then the drop-red ECO on its routed database
make eco gds handoff THREADS="$threads" || exit 1
make eco-synth THREADS="$threads" || exit 1
make eco-handoff THREADS="$threads" || exit 1

# revision 2 laid out in full, and the 1.2 GHz grade
make rev2-handoff THREADS="$threads" || exit 1
make g1200-handoff THREADS="$threads" || exit 1

# the grade's spare-cell base, and revision 3 on its routed database
make base-handoff THREADS="$threads" || exit 1
make rev3-synth THREADS="$threads" || exit 1
make rev3-handoff THREADS="$threads" || exit 1

# the compact derivative, and revision 4 on its routed database
make compact-handoff THREADS="$threads" || exit 1
make rev4-synth THREADS="$threads" || exit 1
make rev4-handoff THREADS="$threads" || exit 1

# The layouts' checks run in two streams side by side, each a sign-off at a time with the
# project's checks of that layout after it; they read the built layouts and write apart.
releases_1_0_to_1_3() {
check signoff signoff_pass tcb
check scan-shift make scan-shift NETLIST="$final.v"
check reset-xcheck make reset-xcheck
check reset-xcheck-netlist make reset-xcheck-netlist NETLIST="$final.v"
check clock-report make clock-report
check vt-share make vt-share
check track-table make track-table
check timing-views make timing-views
check floorplan make check-floorplan

check signoff-drop-red signoff_pass tcb_drop_red
check eco-model make eco-model-check
check eco-scan-shift make eco-scan-shift
check eco-reset-xcheck make eco-reset-xcheck
check eco-reset-xcheck-netlist make eco-reset-xcheck-netlist
check eco-clock-report make eco-clock-report
check eco-vt-share make eco-vt-share
check eco-track-table make eco-track-table
check eco-timing-views make eco-views
check eco-floorplan make eco-check-floorplan

check signoff-rev2 signoff_pass tcb_rev2
check rev2-model make eco-model-check
check rev2-scan-shift make rev2-scan-shift THREADS="$threads"
check rev2-reset-xcheck make rev2-reset-xcheck THREADS="$threads"
check rev2-reset-xcheck-netlist make rev2-reset-xcheck-netlist THREADS="$threads"
check rev2-clock-report make rev2-clock-report THREADS="$threads"
check rev2-vt-share make rev2-vt-share THREADS="$threads"
check rev2-track-table make rev2-track-table THREADS="$threads"
check rev2-timing-views make rev2-views THREADS="$threads"
check rev2-floorplan make rev2-check-floorplan THREADS="$threads"
check rev2-hold-buffers make rev2-hold-buffers THREADS="$threads"
check rev2-hold-buffers-fail make rev2-hold-buffers-faults THREADS="$threads"
check rev2-same-abstract make rev2-same-abstract THREADS="$threads"
check rev2-same-abstract-fail make rev2-same-abstract-faults THREADS="$threads"

check signoff-1200mhz signoff_pass tcb_1200mhz
check g1200-model make g1200-model-check
check g1200-scan-shift make g1200-scan-shift THREADS="$threads"
check g1200-reset-xcheck make g1200-reset-xcheck THREADS="$threads"
check g1200-reset-xcheck-netlist make g1200-reset-xcheck-netlist THREADS="$threads"
check g1200-clock-report make g1200-clock-report THREADS="$threads"
check g1200-vt-share make g1200-vt-share THREADS="$threads"
check g1200-track-table make g1200-track-table THREADS="$threads"
check g1200-timing-views make g1200-views THREADS="$threads"
check g1200-floorplan make g1200-check-floorplan THREADS="$threads"
check g1200-hold-buffers make g1200-hold-buffers THREADS="$threads"
check g1200-same-abstract make g1200-same-abstract THREADS="$threads"
check mixed-phases make mixed-phases
check mixed-phases-fail make mixed-phases-faults
check g1200-tie-cells make g1200-tie-cell-drc THREADS="$threads"

}

releases_1_4_to_1_6() {
check signoff-spare-base signoff_pass tcb_spare_base
check base-model make base-model-check
check base-equals-rev2 make base-equivalence-rev2 THREADS="$threads"
check base-scan-shift make base-scan-shift THREADS="$threads"
check base-reset-xcheck make base-reset-xcheck THREADS="$threads"
check base-reset-xcheck-netlist make base-reset-xcheck-netlist THREADS="$threads"
check base-clock-report make base-clock-report THREADS="$threads"
check base-vt-share make base-vt-share THREADS="$threads"
check base-track-table make base-track-table THREADS="$threads"
check base-timing-views make base-views THREADS="$threads"
check base-floorplan make base-check-floorplan THREADS="$threads"
check base-hold-buffers make base-hold-buffers THREADS="$threads"
check base-same-abstract make base-same-abstract THREADS="$threads"
check base-spares make base-spares THREADS="$threads"
check base-spares-fail make base-spares-faults THREADS="$threads"
check base-tie-cells make base-tie-cell-drc THREADS="$threads"

check signoff-rev3 signoff_pass tcb_rev3
check rev3-model make rev3-model-check
check rev3-scan-shift make rev3-scan-shift THREADS="$threads"
check rev3-reset-xcheck make rev3-reset-xcheck THREADS="$threads"
check rev3-reset-xcheck-netlist make rev3-reset-xcheck-netlist THREADS="$threads"
check rev3-clock-report make rev3-clock-report THREADS="$threads"
check rev3-vt-share make rev3-vt-share THREADS="$threads"
check rev3-track-table make rev3-track-table THREADS="$threads"
check rev3-timing-views make rev3-views THREADS="$threads"
check rev3-floorplan make rev3-check-floorplan THREADS="$threads"
check rev3-hold-buffers make rev3-hold-buffers THREADS="$threads"
check rev3-same-abstract make rev3-same-abstract THREADS="$threads"
check rev3-spares make rev3-spares THREADS="$threads"
check rev3-layers make rev3-layers THREADS="$threads"
check rev3-layers-fail make rev3-layers-faults THREADS="$threads"

check signoff-compact signoff_pass tcb_compact
check compact-equals-rev3 make compact-equivalence THREADS="$threads"
check compact-scan-shift make compact-scan-shift THREADS="$threads"
check compact-reset-xcheck make compact-reset-xcheck THREADS="$threads"
check compact-reset-xcheck-netlist make compact-reset-xcheck-netlist THREADS="$threads"
check compact-clock-report make compact-clock-report THREADS="$threads"
check compact-vt-share make compact-vt-share THREADS="$threads"
check compact-track-table make compact-track-table THREADS="$threads"
check compact-timing-views make compact-views THREADS="$threads"
check compact-floorplan make compact-check-floorplan THREADS="$threads"
check compact-hold-buffers make compact-hold-buffers THREADS="$threads"
check compact-spares make compact-spares THREADS="$threads"
check compact-spares-fail make compact-spares-faults THREADS="$threads"
check compact-spare-clock-fail make compact-spare-clock-faults THREADS="$threads"
check compact-tie-cells make compact-tie-cell-drc THREADS="$threads"

check signoff-rev4 signoff_pass tcb_rev4
check rev4-model make rev4-model-check
check rev4-equals-rtl make rev4-equivalence THREADS="$threads"
check rev4-scan-shift make rev4-scan-shift THREADS="$threads"
check rev4-reset-xcheck make rev4-reset-xcheck THREADS="$threads"
check rev4-reset-xcheck-netlist make rev4-reset-xcheck-netlist THREADS="$threads"
check rev4-clock-report make rev4-clock-report THREADS="$threads"
check rev4-vt-share make rev4-vt-share THREADS="$threads"
check rev4-track-table make rev4-track-table THREADS="$threads"
check rev4-timing-views make rev4-views THREADS="$threads"
check rev4-floorplan make rev4-check-floorplan THREADS="$threads"
check rev4-hold-buffers make rev4-hold-buffers THREADS="$threads"
check rev4-spares make rev4-spares THREADS="$threads"
check rev4-layers make rev4-layers THREADS="$threads"
check rev4-tie-cells make rev4-tie-cell-drc THREADS="$threads"
check rev4-hold-reversed make rev4-hold-reversed THREADS="$threads"
check rev4-hold-h2case make rev4-hold-h2case THREADS="$threads"
check rev4-hold-fail make rev4-hold-faults THREADS="$threads"
}

releases_1_0_to_1_3 > "$logs/stream_1.txt" 2>&1 &
first=$!
releases_1_4_to_1_6 > "$logs/stream_2.txt" 2>&1 &
second=$!
wait "$first" "$second"
cat "$logs/stream_1.txt" "$logs/stream_2.txt"
passed=$(cat "$logs/stream_1.txt" "$logs/stream_2.txt" | grep -c '^PASS ')
failed=$(cat "$logs/stream_1.txt" "$logs/stream_2.txt" | grep -c '^FAIL ')
if [ "$failed" -ne 0 ]; then
    echo "failed: $(cat "$logs/stream_1.txt" "$logs/stream_2.txt" | sed -n 's/^FAIL \([^,]*\),.*/\1/p' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
