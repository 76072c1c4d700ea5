#!/usr/bin/env bash
# ============================================================================
# check_flow_slack.sh  Negative flow slack must stand in the pending list
# ============================================================================
# Usage: scripts/check_flow_slack.sh PENDING LEVEL...
# A level passes when its placed worst setup slack is not negative, or when
# the pending list has a row "LEVEL:slack:setup/func/SS" or, since the
# flow's worst path may end at an output port, which sign-off judges apart,
# "LEVEL:slack:output_setup/func/SS". A missing or unreadable report fails.

set -u
pending=$1
shift
failures=0

for level in "$@"; do
  report=build/$level/reports/place_wns.txt
  if [ ! -r "$report" ]; then
    echo "FAIL $level: no report $report"
    failures=$((failures + 1))
    continue
  fi

  slack=$(sed -n 's/^worst slack max \(-\{0,1\}[0-9.]*\)$/\1/p' "$report")
  if [ -z "$slack" ]; then
    echo "FAIL $level: cannot read the slack in $report"
    failures=$((failures + 1))
    continue
  fi

  if awk -v s="$slack" 'BEGIN { exit !(s < 0) }'; then
    if grep -Eq "^$level:slack:(setup|output_setup)/func/SS[[:space:]]" "$pending"; then
      echo "open $level: placed slack $slack ps, listed in $pending"
    else
      echo "FAIL $level: placed slack $slack ps is not listed in $pending"
      failures=$((failures + 1))
    fi
  else
    echo "pass $level: placed slack $slack ps"
  fi
done

[ "$failures" -eq 0 ]
