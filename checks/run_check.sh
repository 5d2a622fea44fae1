#!/bin/bash
# Check runner with a time limit and a verdict line
set -uo pipefail

expected=()
while [ "${1:-}" = "--expect-fail" ]; do
  expected+=("$2")
  shift 2
done
if [ $# -lt 5 ] || [ "$4" != "--" ]; then
  echo "run_check: usage: run_check.sh [--expect-fail TEXT]... LOG VERDICT SECONDS -- COMMAND..." >&2
  exit 2
fi
log=$1
verdict=$2
seconds=$3
shift 4

# Run the check, showing its progress
mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout --kill-after=10 "$seconds" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
elapsed=$(( $(date +%s) - start ))
echo "run_check: $verdict took $elapsed s, exit status $status, log in $log"

if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  echo "$verdict FAIL: no verdict within $seconds s"
  exit 1
fi
passed=0
failed=0
grep -q "^$verdict PASS" "$log" && passed=1
grep -q "$verdict FAIL" "$log" && failed=1

# A bad input must be refused with a FAIL verdict that names every text
# given, so that a crash or a refusal for another reason does not count
if [ ${#expected[@]} -gt 0 ]; then
  if [ "$status" -eq 0 ] || [ "$failed" -eq 0 ] || [ "$passed" -eq 1 ]; then
    echo "run_check: $verdict did not fail on a bad input"
    exit 1
  fi
  for text in "${expected[@]}"; do
    if ! grep -qF -- "$text" "$log"; then
      echo "run_check: $verdict failed, but without \"$text\""
      exit 1
    fi
  done
  echo "run_check: $verdict failed on the bad input as expected"
  exit 0
fi

# A pass needs exit status 0 and the PASS line
if [ "$failed" -eq 1 ]; then
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "$verdict FAIL: exit status $status"
  exit 1
fi
if [ "$passed" -eq 0 ]; then
  echo "$verdict FAIL: the check ended without a verdict"
  exit 1
fi
