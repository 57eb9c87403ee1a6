#!/bin/sh
set -eu

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
next=$stamp.next

: > "$next"
settings=0
for item in "$@"; do
  if [ "$item" = "--" ]; then
    settings=1
  elif [ $settings -eq 1 ]; then
    printf 'setting %s\n' "$item" >> "$next"
  elif [ -f "$item" ]; then
    printf '%s %s\n' "$(sha256sum < "$item" | cut -d' ' -f1)" "$item" >> "$next"
  else
    echo "stamp.sh: $item is missing" >&2
    rm -f "$next"
    exit 1
  fi
done

# The stamp keeps its date unless the sums or settings differ.
if cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
fi
