#!/bin/sh
missing=0
for tool in gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "$tool: $("$tool" --version 2>&1 | head -n 1)"
  else
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
