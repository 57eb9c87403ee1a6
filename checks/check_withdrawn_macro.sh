#!/bin/sh
withdrawn=fakeram_256x128

# With nothing to read, nothing was checked.
if [ $# -eq 0 ]; then
  echo "check_withdrawn_macro: FAIL, no netlist or DEF to check"
  exit 1
fi

status=0
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "check_withdrawn_macro: FAIL, $file is missing"
    status=1
  else
    grep -q "\b$withdrawn\b" "$file"
    case $? in
      0) echo "check_withdrawn_macro: FAIL, $file names $withdrawn"; status=1 ;;
      1) ;;
      *) echo "check_withdrawn_macro: FAIL, $file can't be read"; status=1 ;;
    esac
  fi
done
if [ $status -eq 0 ]; then
  echo "check_withdrawn_macro: PASS, $# files name no $withdrawn"
fi
exit $status
