#!/bin/sh
cd "$(dirname "$0")/.."
passed=0
failed=0

# Every step runs, also after a failure, and the last line counts them.
step() {
  name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
  fi
}

for level in mcw_plane mcw_top; do
  if [ -f signoff/$level.toml ]; then
    step "$level sign-off lock, design, bench, coverage, mutants" signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants
  fi
done

step "plane flow through placement" make -s place-plane
step "plane equivalence" make -s equivalence-plane
step "plane floorplan and scan targets" make -s check-floorplan-plane
step "top synthesis" make -s synth-top
step "withdrawn macro" make -s check-macros
step "reset paths of the top" make -s reset-paths RESET_NETLIST=build/mcw_top/1_synth.v
if [ -f signoff/mcw_plane.toml ]; then
  step "plane early sign-off" signoff run signoff/mcw_plane.toml --early build/mcw_plane/3_place.def
fi
if [ -f signoff/mcw_top.toml ]; then
  step "top early sign-off" signoff run signoff/mcw_top.toml --early build/mcw_top/1_synth.v
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
