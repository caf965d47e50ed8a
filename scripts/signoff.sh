#!/usr/bin/env bash
# Every level from its sources to GDS, its sign-off, and the project's own
# checks. Every step runs, and the last line counts them. SIGNOFF_FLAGS
# goes to each sign-off run (--record renews runs/signoff.csv).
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

# wait_step NAME PID LOG: the result of a step that ran in the background
wait_step() {
    local name=$1 pid=$2 log=$3
    echo "=== $name"
    if wait "$pid"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
    cat "$log"
}

# The slice first: the top's check of its levels reads the slice's verdict.
# The slice's views come from its layout and sign-off's parasitics, not from
# its verdict, so the top's layout runs beside the slice's sign-off.
mkdir -p build/signoff
step slice-layout make layout-slice
signoff run signoff/dcr_slice.toml ${SIGNOFF_FLAGS:-} > build/signoff/dcr_slice.log 2>&1 &
slice_signoff=$!
step top-layout make layout-top
wait_step slice-signoff $slice_signoff build/signoff/dcr_slice.log

# The top's sign-off runs beside the own checks, which only read the
# layouts and the slice's sign-off. The drop check takes the spine's
# activity from the idle-power check's workload window.
signoff run signoff/dcr_top.toml ${SIGNOFF_FLAGS:-} > build/signoff/dcr_top.log 2>&1 &
top_signoff=$!

step size make check-size
step slvt-share make check-slvt
step four-state make check-four-state
step scan-shift make check-scan
step channels make check-channels
step flat-timing make check-flat
step idle-power make check-power
step floorplan make slice-check
step top-floorplan make top-check
step power-sources make check-sources
step ir-drop make check-ir

wait_step top-signoff $top_signoff build/signoff/dcr_top.log

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
