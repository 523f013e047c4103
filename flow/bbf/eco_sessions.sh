#!/bin/sh
# The functional session of one ECO round (flow/bbf/eco.tcl) and, each time a session stops on
# a pin without an access point and exits with code 3, a detailed-route session of its own
# (flow/bbf/eco_route.tcl) from the database that the stopped session saved. Eight such sessions
# at most; any other exit code, or a ninth stop, fails the round.
# Usage: flow/bbf/eco_sessions.sh LOG OPENROAD-COMMAND...
log=$1
shift
BBF_ECO_MODE=func "$@" flow/bbf/eco.tcl > "$log" 2>&1
status=$?
session=1
while [ "$status" -eq 3 ] && [ "$session" -le 8 ]; do
  echo "eco_sessions.sh: detailed-route session $session from the saved database" >> "$log"
  BBF_ECO_MODE=route "$@" flow/bbf/eco_route.tcl >> "$log" 2>&1
  status=$?
  session=$((session + 1))
done
if [ "$status" -ne 0 ]; then
  echo "eco_sessions.sh: the round failed with exit code $status after $session sessions" >> "$log"
fi
exit "$status"
