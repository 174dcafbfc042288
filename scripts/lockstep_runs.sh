#!/bin/bash
# Lock-step runs of two builds

first=$1
second=$2
shift 2
compare=${LOCKSTEP_COMPARE:-scripts/lockstep_compare.py}
status=0

# Runs are bench run names, directed:CASE for a case in tests/cases/lockstep, or directed:FOLDER/CASE
for run in "$@"; do
    # Pick the simulator and its arguments
    case $run in
        directed:*/*)
            name=$(basename "${run#directed:}")
            kind=directed
            arguments="+case=${run#directed:}/"
            ;;
        directed:*)
            name=${run#directed:}
            kind=directed
            arguments="+case=tests/cases/lockstep/$name/"
            ;;
        *)
            name=$run
            kind=bench
            arguments="+test=$run"
            ;;
    esac

    # Run both builds side by side
    for side in "$first" "$second"; do
        rm -f "$side/$name.trace"
        timeout "$LOCKSTEP_TIMEOUT" "$side/$kind/simulator" $arguments $LOCKSTEP_PLUSARGS +trace="$side/$name.trace" 2>&1 \
            | head -c "$LOCKSTEP_LOG_BYTES" > "$side/$name.log" &
    done
    wait

    # Compare the outputs
    $compare "$name" "$first/$name.trace" "$first/$name.log" "$second/$name.trace" "$second/$name.log"
    result=$?

    # A comparison that exits with 4 found the bench driving the two builds differently after a difference of
    # timing, so the first build's inputs are replayed into both and compared again
    if [ $result -eq 4 ]; then
        scripts/lockstep_stimulus.py "$first/$name.trace" "$first/$name.stimulus"
        for side in "$first" "$second"; do
            rm -f "$side/$name.replay.trace"
            timeout "$LOCKSTEP_TIMEOUT" "$side/replay/simulator" +stimulus="$first/$name.stimulus/" $LOCKSTEP_PLUSARGS \
                +trace="$side/$name.replay.trace" > "$side/$name.replay.log" 2>&1 &
        done
        wait
        $compare "$name" "$first/$name.trace" "$first/$name.log" "$second/$name.trace" "$second/$name.log" \
            --replay "$first/$name.replay.trace" "$second/$name.replay.trace"
        result=$?
    fi

    # Keep the worst result, from 0 for equal up to the comparison's code for one that could not be made
    if [ $result -gt $status ]; then
        status=$result
    fi
done

exit $status
