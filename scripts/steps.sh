# step NAME COMMAND...: runs one step of a check list into $log_dir/NAME.log, counts it as
# passed or failed in $passed, $failed and $failures, and shows the end of its log
passed=0
failed=0
failures=()
steps_started=$SECONDS

# run_step NAME COMMAND...: runs one step and leaves its outcome and seconds in
# $log_dir/NAME.result, so that steps in background lanes are counted afterwards
run_step() {
    local name=$1
    shift
    local started=$SECONDS
    local outcome=FAIL
    rm -f "$log_dir/$name.result"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        outcome=PASS
    fi
    echo "$outcome $((SECONDS - started))" > "$log_dir/$name.result"
    echo "$outcome $name ($((SECONDS - started)) s)"
}

# count_step NAME: counts the outcome that run_step left, and shows the end of the log. A step
# with no outcome never ended, so it counts as failed.
count_step() {
    local name=$1
    local outcome=FAIL
    local seconds=
    if [ -f "$log_dir/$name.result" ]; then
        read -r outcome seconds < "$log_dir/$name.result"
    fi
    if [ "$outcome" = PASS ]; then
        passed=$((passed + 1))
        echo "PASS $name ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        if [ -n "$seconds" ]; then
            echo "FAIL $name ($seconds s)"
        else
            echo "FAIL $name (never ended)"
        fi
    fi
    if [ -f "$log_dir/$name.log" ]; then
        tail -n "$tail_lines" "$log_dir/$name.log"
    fi
}

step() {
    echo "=== $1"
    run_step "$@" > /dev/null
    count_step "$1"
}

# the count of both, last
steps_summary() {
    if [ "$failed" -gt 0 ]; then
        echo "failed steps: ${failures[*]}"
    fi
    echo "elapsed: $((SECONDS - steps_started)) s"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
