#!/bin/sh
# the feed point check must fail on a configuration that leaves out one strap end
set -u
routed=$1
folder=$(dirname "$routed")/power_sources_fault
mkdir -p "$folder"

sed -e 's/\["met5", [0-9.]*, [0-9.]*\], //' signoff/pxe.toml > "$folder/pxe.toml"
if cmp -s signoff/pxe.toml "$folder/pxe.toml"; then
  echo "power sources fault case: no feed point to drop"
  exit 1
fi
if python3 scripts/power_sources.py --def "$routed" --config "$folder/pxe.toml" --check; then
  echo "power sources fault case: not caught"
  exit 1
fi
echo "power sources fault case: caught"
