#!/usr/bin/env bash
# router markers, and negative setup or hold slack of the routed design in each mode and corner, each
# passing only where signoff/pending lists it under route_markers, flow_slack or flow_hold
set -u
if [ $# -lt 3 ]; then
  echo "FAIL route check: usage: check_route.sh DRC_REPORT PENDING TIMING_REPORT..."
  exit 1
fi
drc_report=$1
pending=$2
shift 2
failures=0

for file in "$drc_report" "$pending" "$@"; do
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
finding=""
if [ "$markers" -gt 0 ]; then
  finding="$markers router markers"
fi
judge route_markers "$finding" "no router markers"

# one line a mode, corner, check and clock after the header; each report must hold setup and hold at
# both corners
setup_negative=""
hold_negative=""
for report in "$@"; do
  if ! awk '
    NR == 1 { if ($1 != "mode" || $3 != "check") exit 1; next }
    NF != 7 || $3 !~ /^(setup|hold)$/ || $5 !~ /^-?[0-9.]+$/ || $6 !~ /^-?[0-9.]+$/ || $7 !~ /^[0-9]+$/ { exit 1 }
    { seen[$2 " " $3] = 1 }
    END { if (!(("slow setup") in seen && ("slow hold") in seen && ("fast setup") in seen && ("fast hold") in seen)) exit 1 }
  ' "$report"; then
    echo "FAIL route check: unreadable slack report $report, or one without setup and hold at both corners"
    exit 1
  fi
  setup_negative+=$(awk 'NR > 1 && $3 == "setup" && $5 < 0 { printf "%s %s %s %s ps, ", $1, $2, $4, $5 }' "$report")
  hold_negative+=$(awk 'NR > 1 && $3 == "hold" && $5 < 0 { printf "%s %s %s %s ps, ", $1, $2, $4, $5 }' "$report")
done

finding=""
if [ -n "$setup_negative" ]; then
  finding="negative setup slack (${setup_negative%, })"
fi
judge flow_slack "$finding" "no negative setup slack"
finding=""
if [ -n "$hold_negative" ]; then
  finding="negative hold slack (${hold_negative%, })"
fi
judge flow_hold "$finding" "no negative hold slack"

exit $((failures > 0))
