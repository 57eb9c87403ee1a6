#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

out=${OWN_CHECKS:-build/own_checks}/cases
make=${MAKE:-make}
lefs=${TARGETS_LEFS:?TARGETS_LEFS is not set}
mkdir -p "$out"
passed=0
failed=0

# Each case must make its check fail, with every line named after it in
# the output.
expect_fail() {
  local name=$1 patterns=$2
  shift 2
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  local missing=""
  while IFS= read -r pattern; do
    [ -n "$pattern" ] && ! grep -q -e "$pattern" "$out/$name.log" && missing="$missing '$pattern'"
  done <<<"$patterns"
  if [ $status -ne 0 ] && [ -z "$missing" ]; then
    passed=$((passed + 1))
    echo "$name: failed as it must"
  else
    failed=$((failed + 1))
    echo "$name: FAIL, exit $status, missing in the output:${missing:- none}"
  fi
}

lef_options=()
for lef in $lefs tests/cases/targets_blocks.lef; do
  lef_options+=(--lef "$lef")
done

# SCAN SHIFT
expect_fail scan_stuck_enable "SCAN FAIL chain 1
SCAN FAIL 1 of 2 chains" \
  checks/scan_shift.sh scan_case 2 "$out/scan" tests/cases/scan_shift_stuck_enable.v
expect_fail scan_missing "is missing" \
  checks/scan_shift.sh mcw_plane 8 "$out/scan_missing" "$out/no_such_netlist.v"

# FOUR-STATE RESET CHECK
{ grep -v -e '^-' -e '^tb/mcw_' tb/bench.f | sed 's|^rtl/mcw_reset_sync.sv$|tests/cases/x_check_reset_sync.sv|'
  echo checks/x_check_tb.sv; } >"$out/x_check.f"
expect_fail x_check_reset_sync "s_axis_tready is x
plane0_tvalid is x
X CHECK FAIL" \
  tools/four_state.sh "$out/x_check.f" x_check_tb

# RESET PATHS
expect_fail reset_paths_bypass "sync_out reaches gate
reset_paths: FAIL" \
  python3 checks/reset_paths.py tests/cases/reset_paths_bypass.v --top reset_case --reset rst_n
expect_fail reset_paths_missing "cannot read" \
  python3 checks/reset_paths.py "$out/no_such_netlist.v" --top mcw_top --reset rst_n

# TARGETS
expect_fail targets_misses "plane utilization
channel column_u_plane0_u_plane1
plane SLVT share
top SLVT share
names fakeram_256x128" \
  python3 checks/targets.py --plane-floorplan tests/cases/targets_plane.def --plane tests/cases/targets_plane.def \
  --top tests/cases/targets_top.def "${lef_options[@]}" --netlist tests/cases/scan_shift_stuck_enable.v
expect_fail targets_missing "no_such_floorplan.def" \
  python3 checks/targets.py --plane-floorplan "$out/no_such_floorplan.def" --plane tests/cases/targets_plane.def \
  --top tests/cases/targets_top.def "${lef_options[@]}" --netlist tests/cases/scan_shift_stuck_enable.v

# FLAT TIMING
# These take as long as the check itself and need both levels' netlists,
# which FLAT_TOP_NETLIST and the other settings of flat-timing can name.
expect_fail flat_timing_slow_tree "insertion at SS
skew at SS" \
  "$make" --no-print-directory flat-timing OWN_CHECKS="$out" FLAT_EXTRA_SDC=tests/cases/flat_timing_slow_tree.sdc
expect_fail flat_timing_late_srams "insertion at SS
skew at SS" \
  "$make" --no-print-directory flat-timing OWN_CHECKS="$out" FLAT_EXTRA_SDC=tests/cases/flat_timing_late_srams.sdc
expect_fail flat_timing_missing "is missing or empty" \
  "$make" --no-print-directory flat-timing OWN_CHECKS="$out" FLAT_PLANE_SPEF="$out/no_such.spef"

# HOLD CELLS
expect_fail hold_cells_unclassified "hold2 drives no endpoint
hold3 (AND2x2_ASAP7_75t_R) is not a buffer
hold_cells: FAIL" \
  env HOLD_DESIGN=hold_case HOLD_NETLIST=tests/cases/hold_cells_unclassified.v HOLD_SPEF=none \
  HOLD_SDC=tests/cases/hold_cells_case.sdc HOLD_WORK="$out/hold_cells" sta -no_init -exit checks/hold_cells.tcl
expect_fail hold_cells_none "no hold cells in hold_case_none" \
  env HOLD_DESIGN=hold_case_none HOLD_NETLIST=tests/cases/hold_cells_unclassified.v HOLD_SPEF=none \
  HOLD_SDC=tests/cases/hold_cells_case.sdc HOLD_WORK="$out/hold_cells" sta -no_init -exit checks/hold_cells.tcl
expect_fail hold_cells_missing "is missing or empty" \
  env HOLD_DESIGN=mcw_plane HOLD_NETLIST="$out/no_such_netlist.v" HOLD_SPEF=none \
  HOLD_SDC=tests/cases/hold_cells_case.sdc HOLD_WORK="$out/hold_cells" sta -no_init -exit checks/hold_cells.tcl

# SPARE CELLS
# A spare NAND with an open input, and no spare buffer in the cluster
expect_fail spare_cells_open_input "spare_0_0_nand0 pin B is not tied, it is open
no spare buffer
spare_cells: spare_case FAIL" \
  python3 checks/spare_cells.py tests/cases/spare_cells_open_input.def "${lef_options[@]}"
expect_fail spare_cells_missing "no_such.def" \
  python3 checks/spare_cells.py "$out/no_such.def" "${lef_options[@]}"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
