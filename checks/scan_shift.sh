#!/usr/bin/env bash
set -u -o pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 TOP CHAINS OUT_DIR NETLIST..."
  echo "scan_shift: FAIL, no netlist given"
  exit 1
fi
top=$1
chains=$2
out=$3
shift 3
here=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-$here/build/platform/asap7}
threads=${THREADS:-4}
[ "$threads" -gt 4 ] && threads=4

fail() {
  echo "scan_shift: $top FAIL, $1"
  exit 1
}

for netlist in "$@"; do
  [ -s "$netlist" ] || fail "$netlist is missing or empty"
done
mkdir -p "$out" || fail "can't make $out"

# CELL MODELS
# The kit's cell Verilog needs UDPs and specify blocks, so the cells are
# built from the typical Liberty instead. That leaves out the clock gates,
# whose models come from the testbench's models or are written with the
# chain table.
libraries=()
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$library" ] || fail "no $group $vt typical Liberty under $platform"
    libraries+=("$library")
  done
done
mkdir -p "$out/liberty"
reads=""
for library in "${libraries[@]}"; do
  plain="$out/liberty/$(basename "$library" .gz)"
  zcat -f "$library" >"$plain" || fail "can't read $library"
  reads="$reads read_liberty -ignore_miss_func $plain;"
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v" >"$out/cells.log" 2>&1 \
  || { tail -5 "$out/cells.log"; fail "cell models could not be built"; }
models=("$here"/tb/models/*.sv)

# CHAINS
cells=(--cells "$out/cells.v")
for model in "${models[@]}"; do
  cells+=(--cells "$model")
done
python3 "$here/checks/scan_chains.py" --top "$top" --chains "$chains" "${cells[@]}" \
  --bench "$out/scan_bench.svh" --extra-cells "$out/extra_cells.v" "$@" >"$out/chains.log" 2>&1
status=$?
grep -v "^FIGURE chain_" "$out/chains.log"
[ $status -eq 0 ] || fail "the chains could not be traced"

# BUILD
rm -rf "$out/obj"
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -I"$out" -Mdir "$out/obj" -o scan_shift \
  "$out/cells.v" "$out/extra_cells.v" "${models[@]}" "$@" "$here/checks/scan_shift_tb.sv" >"$out/build.log" 2>&1 \
  || { grep -m 10 "%Error" "$out/build.log"; fail "the simulation could not be built"; }

# SHIFT
"$out/obj/scan_shift" +seed=1 >"$out/shift.log" 2>&1
status=$?
grep -E "^(SCAN|FIGURE)" "$out/shift.log" | grep -v "^SCAN PASS chain" | head -60
last=$(grep "^SCAN" "$out/shift.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "SCAN PASS $chains chains" ]; then
  fail "see $out/shift.log"
fi
echo "scan_shift: $top PASS, $chains chains"
