#!/bin/bash
# The tools that the build and CI call, each of which the machine image must carry.
# Exits 1 and names the first one that is not on PATH.
set -uo pipefail
for tool in signoff verilator gatesyn laypnr eqcheck poppy openroad klayout python3 make; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    exit 1
  fi
done
echo "tools: all present"
