#!/bin/bash
# runs scripts/view_timing.tcl sessions side by side, one a line of stdin:
#   LOG REPORT CORNER SDC PLAIN SHELL...
# PLAIN is 1 to time without derates too; fails when any session fails or
# leaves no finished report
set -u
pids=()
logs=()
reports=()
while read -r log report corner sdc plain shell; do
  [ -n "$log" ] || continue
  rm -f "$report"
  (
    export TIMING_CORNER=$corner TIMING_SDC=$sdc TIMING_OUT=$report
    [ "$plain" = 1 ] && export TIMING_NO_DERATE=1
    exec $shell scripts/view_timing.tcl > "$log" 2>&1
  ) &
  pids+=($!)
  logs+=("$log")
  reports+=("$report")
done
status=0
for index in "${!pids[@]}"; do
  if ! wait "${pids[$index]}" || [ "$(tail -n 1 "${reports[$index]}" 2>/dev/null)" != end ]; then
    echo "timing: session failed, see ${logs[$index]}"
    tail -n 10 "${logs[$index]}"
    status=1
  fi
done
[ ${#pids[@]} -gt 0 ] || { echo "timing: no session given"; status=1; }
exit $status
