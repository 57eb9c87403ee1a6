#!/usr/bin/env bash
set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 THREADS FILE_LIST TOP [PLUSARGS...]"
  exit 1
fi
threads=$1
list=$2
top=$3
shift 3
if [ ! -s "$list" ]; then
  echo "four_state: $list is missing or empty"
  exit 1
fi

# Left alone, the simulator starts a thread for each core. It runs one
# thread of its own beside the simulation threads, so 1 gives 2 in all.
exec poppy sim -f "$list" --timescale 1ns/1ps --top "$top" --seed 1 \
  --threads "$threads" --build-threads "$threads" "$@"
