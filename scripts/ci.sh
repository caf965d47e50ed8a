#!/usr/bin/env bash
# Steps of continuous integration. Every step runs, and the last line
# counts them.
cd "$(dirname "$0")/.."

passed=0
failed=0
open=0
failures=()

# A step that fails while signoff/pending lists it (its name with
# underscores, as a key without a colon) is counted open, not failed.
listed() {
    local key=${1//-/_}
    grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null
}

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    elif listed "$name"; then
        open=$((open + 1))
        echo "=== $name: FAIL, listed in signoff/pending"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

# Function and constraints of both levels
step slice-function make ci-slice-function
step top-function make ci-top-function

# Layout at full size, then its gate, early sign-off, floorplan and
# equivalence of the final netlist
step slice-layout make layout-slice
step slice-gate make ci-slice-gate
step slice-early make ci-slice-early
step slice-floorplan make ci-slice-floorplan
step slice-equiv make equiv-slice
step top-equiv make equiv-top
step top-layout make layout-top
step top-gate make ci-top-gate
step top-early make ci-top-early
step top-channels make check-channels
step top-floorplan make ci-top-floorplan

# Top bench runs that sign-off's twelve leave out
step top-seeds make bench-seeds

# Register block across reset release, proved
step regs-formal make formal-regs
step mutant-proofs make formal-mutants

# Own checks on their bad inputs
step check-cases make check-cases

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $open open (listed), $failed failed"
[ "$failed" -eq 0 ]
