#!/bin/sh
# Runs an ECO round's route stage (flow/eco_route.tcl) up to eight times. An attempt that the router stops with
# DRT-1231 adds the pin's net to 6_eco_unroute.txt in the round's results and ends with an error; the next attempt
# starts again from the repair's database with the wires of every net in that file taken off. Any other failure, or
# an eighth stopped attempt, ends the stage. The log of each stopped attempt is kept as 6_eco_route_attemptN.log.
# Usage: eco_route_attempts.sh RESULTS_DIR LOG_DIR COMMAND...
set -u
results=$1
logs=$2
shift 2
rm -f "$results/6_eco_unroute.txt"
attempt=1
while :; do
  if "$@"; then
    exit 0
  fi
  if [ -f "$results/6_eco_unroute.txt" ]; then
    lines=$(wc -l < "$results/6_eco_unroute.txt")
  else
    lines=0
  fi
  if [ "$lines" -lt "$attempt" ]; then
    echo "eco_route_attempts: attempt $attempt failed without naming a net to take off"
    exit 1
  fi
  cp "$logs/6_eco_route.log" "$logs/6_eco_route_attempt$attempt.log"
  if [ "$attempt" -ge 8 ]; then
    echo "eco_route_attempts: eight attempts stopped with DRT-1231"
    exit 1
  fi
  echo "eco_route_attempts: attempt $attempt stopped with DRT-1231 on $(tail -1 "$results/6_eco_unroute.txt"); starting again"
  attempt=$((attempt + 1))
done
