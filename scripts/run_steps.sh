#!/usr/bin/env bash
# =============================================================================
# run_steps.sh: run named check steps and count the results
# =============================================================================

# Each argument is "name=command". Every step runs, its log goes to
# build/ci/NAME.log, and the last line counts the steps that passed and
# failed. The exit status is 1 if any step failed.

set -u
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failed_names=""

for step in "$@"; do
    name="${step%%=*}"
    command="${step#*=}"
    start=$(date +%s)
    if bash -c "$command" > "$log_dir/$name.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failed_names="$failed_names $name"
    fi
    seconds=$(( $(date +%s) - start ))
    printf '%-4s %-28s %5d s\n' "$result" "$name" "$seconds"
    if [ "$result" = FAIL ]; then
        tail -15 "$log_dir/$name.log" | sed 's/^/    /'
    fi
done

if [ -n "$failed_names" ]; then
    echo "failed:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
