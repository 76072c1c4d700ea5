#!/usr/bin/env bash
# ============================================================================
# run_or_listed.sh     Runs a flow step that may fail on a listed miss
# ============================================================================
# Usage: scripts/run_or_listed.sh PENDING KEY COMMAND...
# Runs COMMAND. When it fails, the step counts as open only if the pending
# list has a row KEY, so that the flow goes on with the other levels;
# otherwise its exit status is returned.

set -u
pending=$1
key=$2
shift 2

"$@"
status=$?
if [ "$status" -ne 0 ]; then
  if grep -q "^$key[[:space:]]" "$pending"; then
    echo "open: '$*' failed (exit $status), listed as $key in $pending"
    exit 0
  fi
  echo "FAIL: '$*' failed (exit $status), and $key is not listed in $pending"
fi
exit "$status"
