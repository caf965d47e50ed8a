#!/usr/bin/env bash
# Steps of continuous integration. Every step runs, and the last line
# counts them.
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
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

# Own checks on their bad inputs
step check-cases make check-cases

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
