#!/usr/bin/env bash
# Runs a check on a bad input and passes only when the check fails for the expected reason
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: expect_fail.sh NAME PATTERN COMMAND..."
  exit 1
fi
name="$1"
pattern="$2"
shift 2

output=$("$@" 2>&1)
status=$?
echo "$output"
last=$(echo "$output" | tail -1)

if [ $status -eq 1 ] && echo "$last" | grep -Eq "^FAIL [a-z-]+: .*$pattern"; then
  echo "PASS $name"
  exit 0
fi
echo "FAIL $name: expected a failure matching '$pattern', got status $status and '$last'"
exit 1
