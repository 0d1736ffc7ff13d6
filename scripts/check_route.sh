#!/usr/bin/env bash
# router markers and negative flow slack of the routed design, each passing only where
# signoff/pending lists it under route_markers or flow_slack
set -u
drc_report=$1
timing_report=$2
pending=$3
failures=0

for file in "$drc_report" "$timing_report" "$pending"; do
  if [ ! -r "$file" ]; then
    echo "FAIL route check: cannot read $file"
    exit 1
  fi
done

# a finding passes as open only when the pending file lists its key
judge() {
  local key=$1 finding=$2 clean=$3
  if [ -z "$finding" ]; then
    echo "PASS route check: $clean"
  elif grep -q "^$key " "$pending"; then
    echo "OPEN route check: $finding, listed in $pending"
  else
    echo "FAIL route check: $finding, not listed in $pending"
    failures=$((failures + 1))
  fi
}

markers=$(grep -c '^violation type:' "$drc_report")
# one line a clock after the header: clock, wns, tns, failing endpoints
if ! awk 'NR == 1 { if ($1 != "clock") exit 1; next } NF != 4 || $2 !~ /^-?[0-9.]+$/ { exit 1 }' "$timing_report"; then
  echo "FAIL route check: unreadable slack report $timing_report"
  exit 1
fi
negative=$(awk 'NR > 1 && $2 < 0 { printf "%s %s ps, ", $1, $2 }' "$timing_report")

finding=""
if [ "$markers" -gt 0 ]; then
  finding="$markers router markers"
fi
judge route_markers "$finding" "no router markers"
finding=""
if [ -n "$negative" ]; then
  finding="negative slack (${negative%, })"
fi
judge flow_slack "$finding" "no negative slack"

exit $((failures > 0))
