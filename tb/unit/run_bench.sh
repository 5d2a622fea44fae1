#!/bin/bash
# Unit testbench run

set -uo pipefail

# Take the time limit, the log stem and the name, then the bench after --
timeout_s=$1
stem=$2
name=$3
shift 4

log=$stem.log
rm -f "$stem.verdict"

# Run the bench with a time limit
start=$(date +%s%N)
status=0
timeout "$timeout_s" "$@" > "$log" 2>&1 || status=$?
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
seconds=$(printf '%d.%d' $((milliseconds / 1000)) $(((milliseconds % 1000) / 100)))

# Judge the log: a pass needs exit status 0, a PASS line and no FAIL, %Error
# or %Fatal line
reason=""
if [ $status -eq 124 ]; then
  reason="timed out after $timeout_s s"
elif grep -q -E '(^|[^A-Za-z])FAIL([^A-Za-z]|$)|%Error|%Fatal' "$log"; then
  reason=$(grep -m 1 -E '(^|[^A-Za-z])FAIL([^A-Za-z]|$)|%Error|%Fatal' "$log")
elif [ $status -ne 0 ]; then
  reason="exit status $status"
elif ! grep -q -E '(^|[^A-Za-z])PASS([^A-Za-z]|$)' "$log"; then
  reason="no PASS line"
fi

# Report the named tests of the bench, then the run
tests=$(grep -E '^TEST .*(PASS|FAIL)' "$log" | sed 's/^/      /')
if [ -z "$reason" ]; then
  verdict=pass
  line=$(printf '%-4s  %-42s %6.1f s' pass "$name" "$seconds")
else
  verdict=FAIL
  line=$(printf '%-4s  %-42s %6.1f s  %s' FAIL "$name" "$seconds" "$reason")
fi
printf '%s\n%s' "$line" "${tests:+$tests
}"
echo "$verdict $name" > "$stem.verdict"
