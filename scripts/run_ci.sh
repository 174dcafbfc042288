#!/usr/bin/env bash
# CI steps with a pass count

set -u
ci_dir=build/ci
rm -rf "$ci_dir"
mkdir -p "$ci_dir"
ci_start=$SECONDS

# Run one step into its own log and record its result and time
step() {
    local name=$1
    shift
    local start=$SECONDS
    local result=FAIL
    echo "== $name: started"
    if "$@" > "$ci_dir/$name.log" 2>&1; then
        result=pass
    fi
    local seconds=$((SECONDS - start))
    echo "$result $seconds" > "$ci_dir/$name.result"
    echo "== $name: $result after $seconds s"
    if [ "$result" = FAIL ]; then
        tail -n 20 "$ci_dir/$name.log" | sed "s/^/   $name: /"
    fi
}

# Pin the calling shell, and so every tool it starts, to a list of cores
pin() {
    [ -z "$1" ] || taskset -cp "$1" "$BASHPID" > /dev/null
}

# Share at most 15 cores
# Sign-off's function checks take longest, so they get every core but four, and the flow and the project's own
# checks share those four. Below eight cores every lane shares all of them.
cores=($(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0))[:15])'))
function_cores=""
check_cores=""
if [ ${#cores[@]} -ge 8 ]; then
    split=$((${#cores[@]} - 4))
    function_cores=$(IFS=,; echo "${cores[*]:0:$split}")
    check_cores=$(IFS=,; echo "${cores[*]:$split}")
    echo "cores $function_cores for the function checks, $check_cores for the flow and the own checks"
fi

# Function lane: the model and sign-off's function checks on the sources
(
    pin "$function_cores"
    step model-test make -s model-test
    step signoff-function make -s ci-signoff
    step lp-signoff-function make -s lp-ci-signoff
    step revc-signoff-function make -s revc-ci-signoff
    step revd-signoff-function make -s revd-ci-signoff
    step revd1-signoff-function make -s revd1-ci-signoff
) &

# Flow lane: through global placement, then the checks on the placed design
(
    pin "$check_cores"
    step flow make -s ci-flow
    step early-signoff make -s ci-early
    step floorplan-check make -s check-floorplan
    step floorplan-check-bad-input make -s check-floorplan-bad
    step flow-checks-bad-input make -s ci-checks-bad
    step constraints-read-bad-input make -s constraints-read-bad
) &
flow_lane=$!

# Check lane: the RTL checks first, then the netlist checks once the flow step has ended
(
    pin "$check_cores"
    step reset-x-check make -s reset-x-check
    step reset-x-check-bad-input make -s reset-x-check-bad
    step signoff-steps make -s signoff-steps-check
    step signoff-steps-bad-input make -s signoff-steps-bad
    step mutant-proofs make -s mutant-proofs
    step lockstep make -s lockstep
    step lockstep-bad-input make -s lockstep-bad
    step lockstep-window-gap make -s lockstep-window-gap
    step lockstep-revc make -s lockstep-revc
    step lockstep-revc-bad-input make -s lockstep-revc-bad
    step model-differences make -s model-differences
    step model-differences-bad-input make -s model-differences-bad
    step lockstep-revd make -s lockstep-revd
    step lockstep-revd-bad-input make -s lockstep-revd-bad
    step lockstep-revd1 make -s lockstep-revd1
    step lockstep-revd1-bad-input make -s lockstep-revd1-bad
    while [ ! -e "$ci_dir/flow.result" ] && kill -0 "$flow_lane" 2> /dev/null; do
        sleep 1
    done
    step equivalence make -s equivalence
    step equivalence-bad-input make -s equivalence-bad
    step scan-shift make -s scan-shift
    step scan-shift-bad-input make -s scan-shift-bad
) &

wait

# Print each step's log, then the results in the order of the plan
steps="model-test signoff-function lp-signoff-function revc-signoff-function revd-signoff-function
    revd1-signoff-function lockstep lockstep-bad-input lockstep-window-gap lockstep-revc lockstep-revc-bad-input
    model-differences model-differences-bad-input lockstep-revd lockstep-revd-bad-input lockstep-revd1
    lockstep-revd1-bad-input flow equivalence early-signoff
    floorplan-check floorplan-check-bad-input flow-checks-bad-input constraints-read-bad-input equivalence-bad-input
    scan-shift
    scan-shift-bad-input reset-x-check reset-x-check-bad-input signoff-steps signoff-steps-bad-input mutant-proofs"
for name in $steps; do
    echo
    echo "==== $name"
    cat "$ci_dir/$name.log" 2> /dev/null || echo "no log"
done

echo
passed=0
failed=0
failed_steps=""
for name in $steps; do
    if [ -e "$ci_dir/$name.result" ]; then
        read -r result seconds < "$ci_dir/$name.result"
    else
        result="FAIL"
        seconds="not run"
    fi
    printf '%-26s %-5s %s\n' "$name" "$result" "$seconds"
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
    fi
done

# Fail on a step that ran but is missing from the list above
for result_file in "$ci_dir"/*.result; do
    name=$(basename "$result_file" .result)
    case " $(echo $steps) " in
        *" $name "*) ;;
        *) echo "step $name ran but is not in the result list"; failed=$((failed + 1)); failed_steps="$failed_steps $name";;
    esac
done

[ -z "$failed_steps" ] || echo "failed steps:$failed_steps"
echo "$passed passed, $failed failed, in $((SECONDS - ci_start)) s"
[ "$failed" -eq 0 ]
