#!/bin/bash
# Fails when a log shows a constraint that matched nothing.
set -u
if [ $# -eq 0 ]; then
  echo "FAIL constraint matches: no log given"
  exit 1
fi
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "FAIL constraint matches: $log is missing or empty"
    exit 1
  fi
done
found=$(grep -h -E '\[WARNING STA-[0-9]+\] .* not found\.|does nothing' "$@" | sort -u)
if [ -n "$found" ]; then
  echo "$found"
  echo "FAIL constraint matches: $(echo "$found" | wc -l) constraints match nothing"
  exit 1
fi
echo "PASS constraint matches: every constraint in $# logs matched an object"
