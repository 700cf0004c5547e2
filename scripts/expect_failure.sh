#!/bin/sh
# runs each command on a bad input and passes only if every one of them fails with a FAIL line
name=$1
folder=$2
shift 2
index=0
missed=0
for command in "$@"; do
  index=$((index + 1))
  sh -c "$command" > "$folder/case$index.txt" 2>&1
  status=$?
  verdict=$(grep '^FAIL' "$folder/case$index.txt" | tail -1)
  if [ $status -ne 0 ] && [ -n "$verdict" ]; then
    echo "failed as expected: $command"
    echo "  $verdict"
  else
    echo "NOT FAILED (exit $status): $command"
    missed=$((missed + 1))
  fi
done
if [ $missed -ne 0 ]; then
  echo "FAIL $name: $missed of $index bad inputs passed"
  exit 1
fi
echo "PASS $name: all $index bad inputs failed"
