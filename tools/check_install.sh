#!/usr/bin/env bash
set -uo pipefail

# tools the checks need, installed on the machine image
missing=0
for tool in make python3 signoff gatesyn laypnr eqcheck poppy verilator openroad sta; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit "$missing"
