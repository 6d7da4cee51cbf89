#!/usr/bin/env bash
# ============================================================================
# run_checks.sh  Run named check commands and count the results
# ============================================================================
# usage: run_checks.sh LOGDIR NAME=COMMAND ...

set -uo pipefail

log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
failed_names=()

for entry in "$@"; do
  name=${entry%%=*}
  command=${entry#*=}
  start=$(date +%s)
  if bash -c "$command" >"$log_dir/$name.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_names+=("$name")
  fi
  seconds=$(( $(date +%s) - start ))
  printf '%-28s %s  %4d s  %s\n' "$name" "$result" "$seconds" "$log_dir/$name.log"
  if [ "$result" = FAIL ]; then
    tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
  fi
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
