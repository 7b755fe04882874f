#!/bin/sh
# own_check.sh KEY COMMAND...
# An own check that misses is open while signoff/pending has a row under KEY, and a row
# whose check passes fails, as a stale row would hide the next miss.
key=$1
shift
listed=no
grep -q "^$key[[:space:]]" signoff/pending && listed=yes
if "$@"; then
  if [ $listed = yes ]; then
    echo "FAILED: $key passes but is listed in signoff/pending"
    exit 1
  fi
  echo "PASSED: $key"
elif [ $listed = yes ]; then
  echo "OPEN: $key"
else
  echo "FAILED: $key"
  exit 1
fi
