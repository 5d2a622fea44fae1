#!/bin/bash
# CI step with its own log
set -uo pipefail

if [ $# -lt 4 ] || [ "$3" != "--" ]; then
  echo "ci_step: usage: ci_step.sh FOLDER NAME -- COMMAND..." >&2
  exit 2
fi
folder=$1
name=$2
shift 3
log=$folder/$name.log
lock=$folder/print.lock
mkdir -p "$folder"

# Start the step
{
  flock 9
  echo "ci: $name started at $(date +%T)"
} 9> "$lock"

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
echo "$status $elapsed" > "$folder/$name.status"

if [ $status -eq 0 ]; then
  verdict="passed in $elapsed s"
else
  verdict="FAILED in $elapsed s, exit status $status"
fi

# Show the whole log under the lock, so that steps that end together do not
# mix their lines
{
  flock 9
  echo "ci: $name $verdict, log in $log"
  sed 's/^/  /' "$log"
  echo "ci: $name $verdict"
} 9> "$lock"
exit $status
