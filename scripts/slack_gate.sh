#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# slack_gate.sh  Unrouted level's slack against the pending list
# -----------------------------------------------------------------------------
# Called as: slack_gate.sh LEVEL STAGE REPORT...
# Each REPORT is a per-corner timing report of the flow (lines "setup wns"
# and "hold wns" in ps). A negative figure passes only where signoff/pending
# lists the row "flow-LEVEL-STAGE-setup" or "...-hold", and a listed row
# whose figure is no longer negative fails too, so that the list stays true.

set -u
level=$1
stage=$2
shift 2
status=0

for kind in setup hold; do
  worst=
  for report in "$@"; do
    value=$(awk -v kind="$kind" '$1 == kind && $2 == "wns" { print $3 }' "$report")
    if [ -z "$value" ]; then
      echo "FAIL  $report has no $kind wns line"
      status=1
      continue
    fi
    if [ -z "$worst" ] || awk -v a="$value" -v b="$worst" 'BEGIN { exit !(a < b) }'; then
      worst=$value
    fi
  done
  [ -z "$worst" ] && continue

  key="flow-$level-$stage-$kind"
  listed=0
  if [ -f signoff/pending ]; then
    listed=$(grep -c "^$key[[:space:]]" signoff/pending)
  fi
  negative=$(awk -v a="$worst" 'BEGIN { print (a < 0) ? 1 : 0 }')
  if [ "$negative" = 1 ] && [ "$listed" = 0 ]; then
    echo "FAIL  $kind worst slack $worst ps at $stage of $level, not listed as $key"
    status=1
  elif [ "$negative" = 0 ] && [ "$listed" != 0 ]; then
    echo "FAIL  $key is listed but $kind worst slack is $worst ps"
    status=1
  elif [ "$negative" = 1 ]; then
    echo "OPEN  $kind worst slack $worst ps at $stage of $level, listed as $key"
  else
    echo "PASS  $kind worst slack $worst ps at $stage of $level"
  fi
done
exit $status
