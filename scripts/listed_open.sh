#!/bin/sh
# runs a check; a failure passes only while signoff/pending lists its key, and is then printed as open
key=$1
shift
"$@" && exit 0
status=$?
if [ -f signoff/pending ] && grep -q "^$key[[:space:]]" signoff/pending; then
  echo "OPEN $key: the check failed with exit $status and is listed in signoff/pending"
  exit 0
fi
exit $status
