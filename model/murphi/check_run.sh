#!/bin/sh
# Protocol model run check
#
# check_run.sh VERIFIER LOG [CHECK]
# Without CHECK the run must end with no error. With CHECK it must end with
# an error whose message contains CHECK.

verifier=$1
log=$2
expect=$3
name=$(basename "$verifier" .verifier)
limit=${MODEL_TIMEOUT:-300}

if [ ! -x "$verifier" ]; then
  echo "model: $name FAIL, no verifier at $verifier"
  exit 1
fi

# run the verifier under the time limit
echo "model: $name running, limit $limit s"
start=$(date +%s)
status=0
timeout "$limit" "$verifier" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# read the state count and the first error message
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9][0-9]* rules fired.*/\1/p' "$log")
message=$(awk '
  /error trace for the error:/ { grab = 1; next }
  grab && NF { sub(/^[ \t]+/, ""); print; exit }
  /^[ \t]+liveness property .* violated:$/ { sub(/^[ \t]+/, ""); print; exit }
' "$log")

if [ "$status" -eq 124 ]; then
  echo "model: $name FAIL, stopped after $limit s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "model: $name FAIL, exit status $status and no state count in $log"
  exit 1
fi

# judge a nominal run
if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log" && [ -z "$message" ]; then
    echo "model: $name PASS, $states states in $seconds s"
    exit 0
  fi
  echo "model: $name FAIL, $message (exit status $status, trace in $log)"
  exit 1
fi

# judge a fault run
if [ "$status" -ne 0 ] && grep -q "error(s) found" "$log"; then
  case "$message" in
    *"$expect"*)
      echo "model: $name caught as expected, $message ($states states)"
      exit 0
      ;;
  esac
fi
echo "model: $name FAIL, expected a $expect error but got '$message' (exit status $status, log in $log)"
exit 1
