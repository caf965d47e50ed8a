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

# The slice first: the top's check of its levels reads the slice's verdict.
step slice-layout make layout-slice
step slice-signoff signoff run signoff/dcr_slice.toml ${SIGNOFF_FLAGS:-}
step top-layout make layout-top

# The top's sign-off runs beside the own checks, which only read the
# layouts and the slice's sign-off. The drop check takes the spine's
# activity from the idle-power check's workload window.
mkdir -p build/signoff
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
step ir-drop make check-ir

echo "=== top-signoff"
if wait $top_signoff; then
    passed=$((passed + 1))
    echo "=== top-signoff: pass"
else
    failed=$((failed + 1))
    failures+=("top-signoff")
    echo "=== top-signoff: FAIL"
fi
cat build/signoff/dcr_top.log

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
