#!/usr/bin/env bash
# runs each continuous-integration step, goes on after a failure, and ends on a count
set -uo pipefail

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

step function make check-function
step flow make ci-flow
step equivalence make equiv-place
step early make check-early
step floorplan make check-floorplan

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
