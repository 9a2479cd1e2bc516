#!/bin/sh
# make signoff: both levels from synthesis to GDS, views and hand-off, the sign-off command on each, the scan shift
# simulations and the project's own checks. Steps that need nothing from each other run side by side, each with
# its log in $BUILD/steps/. Every step runs on whatever the ones before it gave, and the script fails if any step
# failed. Called by the Makefile with MAKE set; the make command line's variables reach every step through
# MAKEFLAGS.
#
#   1. slice-backend
#   2. top-backend, beside slice-handoff and then signoff-slice
#   3. the top's ECO (eco/eco.mk): its layout, views and hand-off
#   4. sign-off of the ECO layout, beside the scan shift benches and the own checks' timing sessions on it
#   5. checks on the ECO layout, beside checks-selftest
set -u
: "${MAKE:?}" "${BUILD:?}"
steps=$BUILD/steps
mkdir -p "$steps"
: > "$steps/failed"
begin=$(date +%s)

# step NAME MAKE-ARGUMENTS...: one make run, its output in its own log; a short summary on the console
step() {
  name=$1
  shift
  start=$(date +%s)
  echo "== $name started at $(date -u +%H:%M:%S)"
  if $MAKE --no-print-directory "$@" > "$steps/$name.log" 2>&1; then
    verdict=passed
  else
    verdict=failed
    echo "$name" >> "$steps/failed"
  fi
  echo "== $name $verdict after $(( ($(date +%s) - start) / 60 )) min (log $steps/$name.log)"
  case $name in
    signoff-*|checks) sed 's/^/   /' "$steps/$name.log" ;;
    *) [ $verdict = passed ] || tail -n 20 "$steps/$name.log" | sed 's/^/   /' ;;
  esac
}

step slice-backend slice-backend

step top-backend top-backend &
{ step slice-handoff slice-handoff; step signoff-slice signoff-slice; } &
wait

step eco-monitor-done eco-monitor-done

step signoff-top eco-monitor-done-signoff &
step top-scan-sim eco-monitor-done-scan-sim &
step top-scan-sim-broken eco-monitor-done-scan-sim-broken &
step check-sessions eco-monitor-done-check-sessions &
wait

step checks eco-monitor-done-checks &
step checks-selftest eco-monitor-done-checks-selftest &
wait

grep -h '^SIGNOFF' "$BUILD/signoff_slice.log" "$BUILD/signoff_top_monitor_done.log" 2>/dev/null
echo "make signoff: $(( ($(date +%s) - begin) / 60 )) min"
if [ -s "$steps/failed" ]; then
  echo "make signoff: failed: $(tr '\n' ' ' < "$steps/failed")"
  exit 1
fi
echo "make signoff: every step passed"
