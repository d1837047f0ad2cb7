#!/usr/bin/env bash
# Runs one of the project's own checks; a failure passes only while
# tb/pending lists the check's key.
set -u
key=$1
shift
[ "${1:-}" = "--" ] && shift

"$@"
status=$?
if [ $status -eq 0 ]; then
  exit 0
fi

if grep -qE "^${key}[[:space:]]" tb/pending 2>/dev/null; then
  echo "$key: failed (exit $status), listed in tb/pending: $(grep -E "^${key}[[:space:]]" tb/pending | head -n 1 | sed -E "s/^${key}[[:space:]]+//")"
  exit 0
fi
echo "$key: failed (exit $status) and is not listed in tb/pending"
exit $status
