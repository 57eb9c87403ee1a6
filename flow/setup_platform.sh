#!/bin/sh
set -eu

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:?usage: setup_platform.sh TARGET_DIR}
withdrawn=fakeram_256x128

test -d "$source_dir"
rm -rf "$target_dir.new"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir.new"

# WITHDRAWN MACRO
# Every view of fakeram_256x128 goes, so that an instance of it stops
# synthesis and layout.
find "$target_dir.new" -name "*$withdrawn*" -exec rm -f {} +
if find "$target_dir.new" -name "*$withdrawn*" | grep -q .; then
  echo "setup_platform: $withdrawn views are still in $target_dir.new" >&2
  exit 1
fi
if grep -rlI "MACRO $withdrawn\b\|cell *($withdrawn)\|module $withdrawn\b" "$target_dir.new" >&2; then
  echo "setup_platform: the files above still define $withdrawn" >&2
  exit 1
fi

rm -rf "$target_dir"
mv "$target_dir.new" "$target_dir"
echo "setup_platform: $target_dir holds ASAP7 without $withdrawn"
