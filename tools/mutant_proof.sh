#!/usr/bin/env bash
set -u -o pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 TOP PATCH FOLDER RTL..."
  exit 2
fi
top=$1
patch_file=$(realpath "$2")
out=$(realpath -m "$3")
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
name=$(basename "$patch_file" .patch)
for setting in PLATFORM_DIR SYNTH_VT EQUIV_LIBS; do
  if [ -z "${!setting:-}" ]; then
    echo "$name: $setting is not set"
    exit 2
  fi
done
threads=${THREADS:-4}

# MUTANT
rm -rf "$out"
mkdir -p "$out/mutant" "$out/proof/inputs" "$out/logs"
for file in "$@"; do
  mkdir -p "$out/mutant/$(dirname "$file")"
  cp "$root/$file" "$out/mutant/$file"
done
if ! patch -s -p1 -d "$out/mutant" < "$patch_file"; then
  echo "$name: the patch does not apply"
  exit 2
fi
changed=0
for file in "$@"; do
  cmp -s "$root/$file" "$out/mutant/$file" || changed=1
done
if [ $changed -eq 0 ]; then
  echo "$name: the patch changes nothing"
  exit 2
fi

# REFERENCES
# The mutated RTL is synthesized, and the netlist is proved register by
# register against the original RTL and against the mutated RTL. Both
# proofs together make the two RTL versions equal.
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
original=()
mutated=()
for file in "$@"; do
  original+=("$root/$file")
  mutated+=("$out/mutant/$file")
done
for side in original mutated; do
  if [ "$side" = original ]; then files=("${original[@]}"); else files=("${mutated[@]}"); fi
  if ! gatesyn ref --top "$top" "${libs[@]}" -o "$out/proof/inputs/$side.v" "${files[@]}" \
       > "$out/logs/ref_$side.log" 2>&1; then
    tail -n 20 "$out/logs/ref_$side.log"
    echo "$name: no reference of the $side RTL"
    exit 2
  fi
done

# NETLIST
mkdir -p "$out/synth"
if ! DESIGN=$top RESULTS_DIR=$out/synth SDC_FILE=$root/checks/mutant_unit.sdc RTL_FILES="${mutated[*]}" \
     RTL_BLACKBOX_ARGS="" THREADS=$threads gatesyn "$root/tools/synth.tcl" > "$out/logs/synth.log" 2>&1; then
  tail -n 20 "$out/logs/synth.log"
  echo "$name: synthesis of the mutated RTL failed"
  exit 2
fi
cp "$out/synth/1_synth.v" "$out/proof/inputs/netlist.v"
cp -r "$out/synth/stages" "$out/proof/inputs/stages"

# PROOFS
# The checker refuses a path through a symbolic link, so it runs in the
# real folder with its inputs one folder below.
lib_list=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
lib_list=${lib_list%, }
status=()
for side in original mutated; do
  sed -e "s|@SIDE@|$side|g" -e "s|@TOP@|$top|g" -e "s|@THREADS@|$threads|" -e "s|@LIBS@|$lib_list|" \
    "$root/tools/mutant_proof.yaml" > "$out/proof/$side.yaml"
  start=$(date +%s)
  (cd "$out/proof" && eqcheck --config "$side.yaml" > "$side.out" 2>&1)
  code=$?
  status+=("$code")
  printf '%s: netlist of the mutant against the %s RTL, exit %d (%d s)\n' "$name" "$side" "$code" \
    $(( $(date +%s) - start ))
  grep -m 1 "Verdict" "$out/proof/$side.out" | sed 's/^.*Verdict: /    /' | cut -c1-160
done

# Exit 0 when both pass, 1 when the mutant differs from the original RTL
# and the netlist is the mutant's, 2 for anything else.
if [ "${status[0]}" -eq 0 ] && [ "${status[1]}" -eq 0 ]; then
  echo "$name: equal to the original"
  exit 0
elif [ "${status[0]}" -eq 1 ] && [ "${status[1]}" -eq 0 ]; then
  echo "$name: differs from the original"
  exit 1
fi
echo "$name: no proof"
exit 2
