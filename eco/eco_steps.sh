#!/usr/bin/env bash
# ============================================================================
# eco_steps.sh : run ECO scripts with logs and run times
# ============================================================================
# Usage: eco_steps.sh SCRIPT... runs each OpenROAD script in turn, with its
# log in FLOW_BUILD/NAME.log and its time in FLOW_BUILD/times.log.
set -euo pipefail

: "${FLOW_BUILD:?FLOW_BUILD must be set}"
threads=${FLOW_THREADS:-8}
mkdir -p "$FLOW_BUILD"

for script in "$@"; do
  step=$(basename "$script" .tcl)
  echo "== $step"
  if ! /usr/bin/time -f "$step %e s %M KB" -a -o "$FLOW_BUILD/times.log" \
       openroad -exit -no_init -threads "$threads" "$script" > "$FLOW_BUILD/$step.log" 2>&1; then
    tail -20 "$FLOW_BUILD/$step.log"
    echo "eco_steps: $step failed, see $FLOW_BUILD/$step.log" >&2
    exit 1
  fi
done
