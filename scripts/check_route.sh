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

markers=$(grep -c '^violation type:' "$drc_report")
if [ "$markers" -gt 0 ]; then
  if grep -q '^route_markers ' "$pending"; then
    echo "OPEN route check: $markers router markers, listed in $pending"
  else
    echo "FAIL route check: $markers router markers, not listed in $pending"
    failures=$((failures + 1))
  fi
else
  echo "PASS route check: no router markers"
fi

# one line a clock after the header: clock, wns, tns, failing endpoints
if ! awk 'NR == 1 { if ($1 != "clock") exit 1; next } NF != 4 || $2 !~ /^-?[0-9.]+$/ { exit 1 }' "$timing_report"; then
  echo "FAIL route check: unreadable slack report $timing_report"
  exit 1
fi
negative=$(awk 'NR > 1 && $2 < 0 { printf "%s %s ps, ", $1, $2 }' "$timing_report")
if [ -n "$negative" ]; then
  if grep -q '^flow_slack ' "$pending"; then
    echo "OPEN route check: negative slack (${negative%, }), listed in $pending"
  else
    echo "FAIL route check: negative slack (${negative%, }), not listed in $pending"
    failures=$((failures + 1))
  fi
else
  echo "PASS route check: no negative slack"
fi

exit $((failures > 0))
