#!/usr/bin/env bash
set -u -o pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 PATCH ENTRY FOLDER"
  exit 2
fi
patch_file=$(realpath "$1")
entry=$2
out=$(realpath -m "$3")
root=$(cd "$(dirname "$0")/.." && pwd)
name=$(basename "$patch_file" .patch)

# MUTANT
rm -rf "$out"
mkdir -p "$out/mutant/rtl"
cp "$root/rtl/mcw_slot_queue.sv" "$out/mutant/rtl/"
if ! patch -s -p1 -d "$out/mutant" < "$patch_file"; then
  echo "$name: the patch does not apply to rtl/mcw_slot_queue.sv"
  exit 2
fi
if cmp -s "$root/rtl/mcw_slot_queue.sv" "$out/mutant/rtl/mcw_slot_queue.sv"; then
  echo "$name: the patch changes nothing"
  exit 2
fi
sed 's/^module mcw_slot_queue (/module mcw_slot_queue_mutant (/' "$out/mutant/rtl/mcw_slot_queue.sv" \
  > "$out/mcw_slot_queue_mutant.sv"

# PROOF
# k-induction over the miter, with the invariant stated in it
cat > "$out/proof.sby" <<SBY
[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_slang ICGx1_ASAP7_75t_R.sv mcw_clock_gate.sv mcw_slot_queue.sv mcw_slot_queue_mutant.sv slot_queue_view.sv slot_queue_miter.sv --top slot_queue_miter -G ENTRY=$entry
prep -top slot_queue_miter

[files]
$root/tb/models/ICGx1_ASAP7_75t_R.sv
$root/rtl/mcw_clock_gate.sv
$root/rtl/mcw_slot_queue.sv
$out/mcw_slot_queue_mutant.sv
$root/checks/slot_queue_view.sv
$root/checks/slot_queue_miter.sv
SBY

start=$(date +%s)
(cd "$out" && timeout 1800 sby -f proof.sby > sby.log 2>&1)
seconds=$(( $(date +%s) - start ))
result=$(grep -o 'DONE ([A-Z]*' "$out/sby.log" | tail -n 1 | cut -d'(' -f2)
case "$result" in
  PASS)
    echo "$name: equal to the original after reset, proved by induction ($seconds s)"
    exit 0 ;;
  FAIL)
    echo "$name: differs from the original ($seconds s), trace in $out/proof/engine_0"
    grep -m 1 "failed assertion" "$out/sby.log" | sed 's/^.*summary: *//'
    exit 1 ;;
  *)
    echo "$name: no proof (${result:-no result}, $seconds s), see $out/sby.log"
    exit 2 ;;
esac
