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

# SRAM CLOCK GATES
sram_gates() {
  local count=$1
  shift
  python3 checks/sram_gates.py --expect "sram_case=$count" "$@"
}
expect_fail sram_gates_enable_high "FAIL sram_case u_bank\[1\].u_macro: ENA tied by enable_tie
PASS sram_case u_bank\[0\].u_macro
SRAM GATES: FAIL (1 of 2)" \
  sram_gates 2 tests/cases/sram_gates_enable_high.v
expect_fail sram_gates_bypass "FAIL sram_case u_bank\[1\].u_macro: clock from port clk through 1 buffer, not from a clock gate
SRAM GATES: FAIL (1 of 2)" \
  sram_gates 2 tests/cases/sram_gates_bypass.v
expect_fail sram_gates_scan_low "FAIL sram_case u_bank\[1\].u_macro: SE tied by scan_tie
SRAM GATES: FAIL (1 of 2)" \
  sram_gates 2 tests/cases/sram_gates_scan_low.v
expect_fail sram_gates_clock_tied "FAIL sram_case u_bank\[1\].u_macro: gate CLK tied to 1'b0
SRAM GATES: FAIL (1 of 2)" \
  sram_gates 2 tests/cases/sram_gates_clock_tied.v
expect_fail sram_gates_two_macros "u_bank\[1\].u_macro: gate also drives u_bank\[2\].u_macro (fakeram_256x64) pin clk
u_bank\[2\].u_macro: .*ENA (from port access_b) and ce_in (from port access_c) share no net
SRAM GATES: FAIL (1 of 3)" \
  sram_gates 3 tests/cases/sram_gates_two_macros.v
expect_fail sram_gates_inverted "u_bank\[1\].u_macro: clock is the gate's output inverted
u_bank\[2\].u_macro: ENA is the inverse of ce_in
SRAM GATES: FAIL (1 of 3)" \
  sram_gates 3 tests/cases/sram_gates_inverted.v
expect_fail sram_gates_count "holds 2 SRAMs, 3 expected" \
  sram_gates 3 tests/cases/sram_gates_good.v
expect_fail sram_gates_level_missing "no netlist of mcw_top was read" \
  sram_gates 2 tests/cases/sram_gates_good.v --expect mcw_top=5
expect_fail sram_gates_unread "sram_gates_unread.v line 14: statement not read" \
  sram_gates 1 tests/cases/sram_gates_unread.v
expect_fail sram_gates_missing "cannot read" \
  sram_gates 11 "$out/no_such_netlist.v"

# POWER SPLIT
power_case=tests/cases/power_split
power_split() {
  python3 checks/power_split.py "$@" --limits $power_case/limits.toml --activity $power_case/activity.tcl \
    --liberty $power_case/sram.lib
}
expect_fail power_split_no_power "report_no_power.json: no figures.power_mw" \
  power_split $power_case/report_no_power.json $power_case/instances.tsv
expect_fail power_split_no_column "instances_no_leakage.tsv: no column leakage_w" \
  power_split $power_case/report.json $power_case/instances_no_leakage.tsv
expect_fail power_split_unclassified "stray_0 (DHLx1_ASAP7_75t_R) fits no kind
clkbuf_9_clk (AND2x2_ASAP7_75t_R) fits no kind" \
  power_split $power_case/report.json $power_case/instances_unclassified.tsv
expect_fail power_split_allowance "FAIL case_level power_mw less its table, 1 SRAM allowance: 4.000 mW against 3.000 mW" \
  power_split $power_case/report_allowance.json $power_case/instances.tsv

# CELLS BY STAGE
expect_fail stage_cells_unknown "stray_0 (BUFx2_ASAP7_75t_R) fits no kind" \
  python3 checks/stage_cells.py --level stage_case --synthesis tests/cases/stage_cells_synth.v \
  --stage final=tests/cases/stage_cells_unknown.def "${lef_options[@]}"
expect_fail stage_cells_missing "no_such.def" \
  python3 checks/stage_cells.py --level stage_case --synthesis tests/cases/stage_cells_synth.v \
  --stage final="$out/no_such.def" "${lef_options[@]}"

# SRAM READ DATA AFTER IDLE CYCLES
# Without its held bitmap the group lookup passes the testbench as it is,
# since a gated bank keeps its word, and must fail here in the mask run.
held_lookup="$out/sram_idle_read_held_lookup.f"
sed 's|^rtl/mcw_group_lookup.sv$|tests/cases/sram_idle_read_held_lookup.sv|' tb/bench.f >"$held_lookup"
expect_fail sram_idle_read_held_lookup "^mask  *FAIL
SRAM IDLE READ: FAIL (1 of 12 runs)" \
  "$make" --no-print-directory sram-idle-read OWN_CHECKS="$out" SRAM_IDLE_READ_BENCH="$held_lookup"
expect_fail sram_idle_read_missing "no_such_bench.f is missing or empty" \
  "$make" --no-print-directory sram-idle-read OWN_CHECKS="$out" SRAM_IDLE_READ_BENCH="$out/no_such_bench.f"
expect_fail sram_idle_read_endless "did not end within 1 s
SRAM IDLE READ: FAIL (1 of 1 runs)" \
  "$make" --no-print-directory sram-idle-read OWN_CHECKS="$out" SRAM_IDLE_READ_RUNS=workload SRAM_IDLE_READ_TIMEOUT_S=1
expect_fail sram_idle_read_no_simulator "^workload  *FAIL
SRAM IDLE READ: FAIL (1 of 1 runs)" \
  env PATH=/usr/bin:/bin "$make" --no-print-directory sram-idle-read OWN_CHECKS="$out" SRAM_IDLE_READ_RUNS=workload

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
