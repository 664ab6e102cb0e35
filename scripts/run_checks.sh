#!/usr/bin/env bash
# ===========================================================================
# run_checks.sh : run named check steps and summarize them
# ===========================================================================
# Usage: run_checks.sh LOG_DIR NAME 'COMMAND' [NAME 'COMMAND' ...]
# Every step runs even when an earlier one fails; the script exits non-zero
# when any step failed.
set -uo pipefail

log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
failed_names=()

while [ $# -ge 2 ]; do
  name=$1
  command=$2
  shift 2
  log="$log_dir/$name.log"
  start=$(date +%s)
  echo "=== $name"
  if bash -o pipefail -c "$command" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -n 25 "$log"
  fi
done

if [ $# -ne 0 ]; then
  echo "run_checks.sh: a step name without a command"
  failed=$((failed + 1))
fi

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
