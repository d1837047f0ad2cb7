#!/usr/bin/env bash
# Runs one of the project's own checks; a failure passes only while
# signoff/pending lists the check's key.
set -u
key=$1
shift
[ "${1:-}" = "--" ] && shift

"$@"
status=$?
if [ $status -eq 0 ]; then
  exit 0
fi

if grep -qE "^${key}[[:space:]]" signoff/pending 2>/dev/null; then
  echo "$key: failed (exit $status), listed in signoff/pending: $(grep -E "^${key}[[:space:]]" signoff/pending | head -n 1 | sed -E "s/^${key}[[:space:]]+//")"
  exit 0
fi
echo "$key: failed (exit $status) and is not listed in signoff/pending"
exit $status
