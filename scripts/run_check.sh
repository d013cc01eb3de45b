#!/bin/bash
name=$1
seconds=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
timeout "$seconds" "$@" >"$log" 2>&1
status=$?
line=$(grep -E "^CHECK $name (PASS|FAIL)( |$)" "$log" | tail -n 1)

# A command that runs out of time, ends without its result line or fails after a pass is a failed check.
if [ $status -eq 124 ]; then
  echo "CHECK $name FAIL cannot run: no result within $seconds s (log $log)"
  exit 1
fi
if [ -z "$line" ]; then
  echo "CHECK $name FAIL cannot run: exit $status without a result line (log $log)"
  tail -n 5 "$log" | sed 's/^/  /'
  exit 1
fi
if [ $status -ne 0 ] && [[ $line == "CHECK $name PASS"* ]]; then
  echo "CHECK $name FAIL cannot run: exit $status after a pass line (log $log)"
  exit 1
fi

echo "$line"
[[ $line == "CHECK $name PASS"* ]]
