#!/usr/bin/env bash
# runs named make targets in order, keeps going after a failure, and ends with
# the count of passed and failed steps; exit status is nonzero if any failed
set -u
log_dir="${LOG_DIR:-build/logs}"
mkdir -p "$log_dir"

passed=0
failed=0
failed_names=""
for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failed_names="$failed_names $step"
        tail -n 40 "$log_dir/$step.log"
    fi
    echo "step $step: $result ($(( $(date +%s) - start )) s, log $log_dir/$step.log)"
done

[ -n "$failed_names" ] && echo "failed steps:$failed_names"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
