# step NAME COMMAND...: runs one step of a check list into $log_dir/NAME.log, counts it as
# passed or failed in $passed, $failed and $failures, and shows the end of its log
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - started)) s)"
    fi
    tail -n "$tail_lines" "$log_dir/$name.log"
}

# the count of both, last
steps_summary() {
    if [ "$failed" -gt 0 ]; then
        echo "failed steps: ${failures[*]}"
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
