#!/usr/bin/env bash
# Usage: flow/port_report.sh DESIGN RESULTS SDC OUT
set -u -o pipefail
design=$1 results=$2 sdc=$3 out=$4
stages="5_eco 6_final"
corners="SS TT FF"

mkdir -p "$results/ports"
pids=""
for stage in $stages; do
  for corner in $corners; do
    for file in "$results/$stage.def" "$results/$stage.spef"; do
      [ -s "$file" ] || { echo "port_report: $file is missing"; exit 1; }
    done
    DESIGN=$design RESULTS_DIR=$results SDC_FILE=$sdc REPORT_STAGE=$stage REPORT_CORNER=$corner \
      openroad -no_init -no_splash -exit -threads 2 flow/port_report.tcl \
      > "$results/ports/${stage}_$corner.log" 2>&1 &
    pids="$pids $!"
  done
  # three corners of a stage at a time
  failed=0
  for pid in $pids; do wait "$pid" || failed=1; done
  pids=""
  [ $failed -eq 0 ] || { echo "port_report: a session of $stage failed, see $results/ports"; exit 1; }
done

: > "$out.tmp"
for stage in $stages; do
  for corner in $corners; do
    lines=$(grep "^FLOW ports" "$results/ports/${stage}_$corner.log")
    if [ "$(echo "$lines" | grep -c .)" -ne 6 ]; then
      echo "port_report: $results/ports/${stage}_$corner.log lacks its six lines"
      exit 1
    fi
    echo "$lines" >> "$out.tmp"
  done
done
mv "$out.tmp" "$out"
cat "$out"
