#!/usr/bin/env bash
# ============================================================================
# check_flow_results.sh  Finished levels held to the flow's targets
# ============================================================================
# Usage: scripts/check_flow_results.sh PENDING LEVEL...
# Reads build/LEVEL/reports/final_summary.txt of each level. Negative setup
# or hold slack, router violations, a partition's utilization over 62% and
# an SLVT share over 35% fail, unless the pending list has the row named
# below (for setup at SS, the setup or the output setup row, since the
# flow's worst path may end at an output port, which sign-off judges apart).
# A level without a summary fails unless the pending list has the row
# "LEVEL_route".

set -u
pending=$1
shift
failures=0

# listed KEY[|KEY...]
listed() {
  grep -Eq "^($1)[[:space:]]" "$pending"
}

# judge LEVEL KEY VALUE LIMIT SENSE TEXT
judge() {
  local level=$1 key=$2 value=$3 limit=$4 sense=$5 text=$6
  local bad
  if [ "$sense" = min ]; then
    bad=$(awk -v v="$value" -v l="$limit" 'BEGIN { print (v < l) }')
  else
    bad=$(awk -v v="$value" -v l="$limit" 'BEGIN { print (v > l) }')
  fi
  if [ "$bad" = 1 ]; then
    if listed "$key"; then
      echo "open $level: $text $value, listed as $key"
    else
      echo "FAIL $level: $text $value is not listed in $pending ($key)"
      failures=$((failures + 1))
    fi
  else
    echo "pass $level: $text $value"
  fi
}

for level in "$@"; do
  summary=build/$level/reports/final_summary.txt
  if [ ! -r "$summary" ]; then
    if listed "${level}_route"; then
      echo "open $level: not routed, listed as ${level}_route"
    else
      echo "FAIL $level: no report $summary"
      failures=$((failures + 1))
    fi
    continue
  fi

  declare -A value=()
  for name in setup_wns_slow setup_wns_fast hold_wns_slow hold_wns_fast router_drc utilization vt_SL; do
    value[$name]=$(awk -v n="$name" '$1 == n && $2 ~ /^-?[0-9.]+$/ { print $2 }' "$summary")
    if [ -z "${value[$name]}" ]; then
      echo "FAIL $level: cannot read $name in $summary"
      failures=$((failures + 1))
      value[$name]=""
    fi
  done

  [ -n "${value[setup_wns_slow]}" ] && judge "$level" "$level:slack:setup/func/SS|$level:slack:output_setup/func/SS" "${value[setup_wns_slow]}" 0 min "setup slack at SS (ps)"
  [ -n "${value[setup_wns_fast]}" ] && judge "$level" "$level:slack:setup/func/FF" "${value[setup_wns_fast]}" 0 min "setup slack at FF (ps)"
  [ -n "${value[hold_wns_slow]}" ]  && judge "$level" "$level:slack:hold/func/SS" "${value[hold_wns_slow]}" 0 min "hold slack at SS (ps)"
  [ -n "${value[hold_wns_fast]}" ]  && judge "$level" "$level:slack:hold/func/FF" "${value[hold_wns_fast]}" 0 min "hold slack at FF (ps)"
  [ -n "${value[router_drc]}" ]     && judge "$level" "${level}_router_drc" "${value[router_drc]}" 0 max "router violations"
  [ -n "${value[vt_SL]}" ]          && judge "$level" "${level}_slvt" "${value[vt_SL]}" 35 max "SLVT share (%)"
  if [ "$level" != rce_top ] && [ -n "${value[utilization]}" ]; then
    judge "$level" "${level}_utilization" "${value[utilization]}" 62 max "utilization (%)"
  fi
  unset value
done

[ "$failures" -eq 0 ]
