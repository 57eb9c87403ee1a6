#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

good=build/mcw_plane
bad=build/flow/bad_floorplan
mkdir -p $bad
cp $good/2_floorplan.def $bad/2_floorplan.def

# FAULTS
# One SRAM turned to S, wr_valid moved to the south edge, and one scan flop
# taken off its chain.
python3 - $good/3_place.def $bad/3_place.def <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"(- \S*g_cell_bank\\\[0\\\]\S* fakeram_256x64 \+ FIXED \( \d+ \d+ \)) \w+ ;", r"\1 S ;", text, count=1)
text = re.sub(r"(- wr_valid \+ NET.*?(?:PLACED|FIXED) )\( \d+ \d+ \)", r"\1( 20000 0 )", text, count=1, flags=re.S)
flop = re.search(r"\( (\S+\$_SDFF\S*) SI \)", text).group(1)
text = text.replace(f"( {flop} SI )", "")
open(sys.argv[2], "w").write(text)
PYTHON

if output=$(python3 checks/check_floorplan.py $bad); then
  echo "bad_floorplan: the check passed a faulty layout"
  exit 1
fi
echo "$output"
for fault in "orientation: " "wr_valid is on the south edge" "chains: "; do
  if ! echo "$output" | grep -q "$fault"; then
    echo "bad_floorplan: the check missed: $fault"
    exit 1
  fi
done
echo "bad_floorplan: every fault found"
