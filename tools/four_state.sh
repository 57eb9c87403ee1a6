#!/usr/bin/env bash
set -u -o pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 FILE_LIST TOP [PLUSARGS...]"
  exit 1
fi
list=$1
top=$2
shift 2
if [ ! -s "$list" ]; then
  echo "four_state: $list is missing or empty"
  exit 1
fi

# The simulator is four-state by default, with every register starting at X.
exec poppy sim -f "$list" --timescale 1ns/1ps --top "$top" --seed 1 "$@"
