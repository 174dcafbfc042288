#!/usr/bin/env bash
# CI steps with a pass count

set -u
passed=0
failed=0
failed_steps=""

# Run one step and count it
step() {
    local name=$1
    shift
    echo "== $name"
    if "$@"; then
        echo "== $name: pass"
        passed=$((passed + 1))
    else
        echo "== $name: FAIL"
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
    fi
}

step model-test make -s model-test
step signoff-function make -s ci-signoff
step flow make -s ci-flow
step equivalence make -s equivalence
step early-signoff make -s ci-early
step floorplan-check make -s check-floorplan
step floorplan-check-bad-input make -s check-floorplan-bad
step flow-checks-bad-input make -s ci-checks-bad
step equivalence-bad-input make -s equivalence-bad
step scan-shift make -s scan-shift
step scan-shift-bad-input make -s scan-shift-bad
step reset-x-check make -s reset-x-check
step reset-x-check-bad-input make -s reset-x-check-bad
step mutant-proofs make -s mutant-proofs

[ -z "$failed_steps" ] || echo "failed steps:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
