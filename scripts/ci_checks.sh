#!/usr/bin/env bash
# Runs each CI check in turn, keeps going after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

check() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), log in $logs/$name.log"
        tail -n 15 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# signoff prints its verdict last; PARTIAL is the best verdict of --only and --early
signoff_partial() {
    local log="$1"
    shift
    signoff run "$@" 2>&1 | tee "$log"
    grep -q '^SIGNOFF PARTIAL' "$log"
}

check model make model-check
check function signoff_partial "$logs/function.txt" signoff/tcb.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff-function" -j "$threads"
check place make place THREADS="$threads"
check equivalence make equivalence-place THREADS="$threads"
check early signoff_partial "$logs/early.txt" signoff/tcb.toml --early build/layout/2_place.def --out "$logs/signoff-early" -j "$threads"
check floorplan make check-floorplan
check reset-xcheck make reset-xcheck
check scan-shift make scan-shift NETLIST=build/layout/2_place.v
check own-checks-fail make scan-shift-faults reset-xcheck-faults
check eco-model make eco-model-check
check rev2-reorder make rev2-reorder-check THREADS="$threads"
check g1200-place make g1200-place THREADS="$threads"
check g1200-function signoff_partial "$logs/g1200-function.txt" signoff/tcb_1200mhz.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff-g1200-function" -j "$threads"
check mixed-phases make mixed-phases
check mixed-phases-fail make mixed-phases-faults
check g1200-early signoff_partial "$logs/g1200-early.txt" signoff/tcb_1200mhz.toml --early build/g1200/layout/2_place.def --out "$logs/signoff-g1200-early" -j "$threads"
check compact-place make compact-place THREADS="$threads"
check compact-floorplan make compact-check-placed THREADS="$threads"
check compact-spares make compact-spares-placed THREADS="$threads"
check compact-early signoff_partial "$logs/compact-early.txt" signoff/tcb_compact.toml --early build/compact/layout/2_place.def --out "$logs/signoff-compact-early" -j "$threads"
check rev3-model make rev3-model-check
check rev4-model make rev4-model-check
check rev4-function signoff_partial "$logs/rev4-function.txt" signoff/tcb_rev4.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff-rev4-function" -j "$threads"
check unit-tests make unit-tests THREADS="$threads"
check unit-tests-fail make unit-tests-faults THREADS="$threads"

if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
