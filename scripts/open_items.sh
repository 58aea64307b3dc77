#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# open_items.sh  Failed checks of a summary against the open list
# -----------------------------------------------------------------------------
# Called as: open_items.sh OPEN_LIST SESSION SUMMARY
# A failed check that the list names for the session is reported as open. An
# unlisted failure fails, and so does a listed check that no longer fails,
# so that the list is kept to what is really open.

set -u
list=$1
session=$2
summary=$3

test -f "$summary" || { echo "FAIL   $session: no summary"; exit 1; }
test -f "$list" || { echo "FAIL   open list $list is missing"; exit 1; }

status=0
failed=$(awk '/^FAIL / { name = substr($0, 8, 20); sub(/ +$/, "", name); print name }' "$summary")
listed=$(awk -F'|' -v session="$session" '!/^#/ && NF >= 3 && $1 == session { print $2 }' "$list")

while IFS= read -r check; do
  [ -n "$check" ] || continue
  if printf '%s\n' "$listed" | grep -qxF "$check"; then
    echo "OPEN   $session $check"
  else
    echo "FAIL   $session $check is not on the open list"
    status=1
  fi
done <<< "$failed"

while IFS= read -r check; do
  [ -n "$check" ] || continue
  if ! printf '%s\n' "$failed" | grep -qxF "$check"; then
    echo "FAIL   $session $check is on the open list but passes"
    status=1
  fi
done <<< "$listed"

exit $status
