#!/usr/bin/env bash
# Stand-in for one flow session of the repair stage: $1 is its log name.
# It appends the name to CASE_WORK/sessions.txt, stops when STOP_AT names
# it, and a route session writes the round's 5_4_eco.odb.
echo "$1" >> "$CASE_WORK/sessions.txt"
if [ "$1" = "${STOP_AT:-}" ]; then
  echo "stand-in session $1 stopped"
  exit 1
fi
case "$1" in
  5_4_eco_route_*) touch "$CASE_WORK/results/5_4_eco.odb" ;;
esac
