#!/bin/sh
# the floorplan check must fail on the placed design with planted faults, naming each of them
set -u
placed=$1
floorplan=$2
folder=$(dirname "$placed")/fault
openroad=${OPENROAD:-openroad}
mkdir -p "$folder"

PLACED_DEF=$placed FAULT_DEF=$folder/placed.def $openroad -no_init -exit tests/cases/floorplan_fault/plant.tcl \
  > "$folder/plant.log" 2>&1 || { cat "$folder/plant.log"; exit 1; }
sed -e 's/^set signal_layers .*/set signal_layers met1-met5/' flow/settings.tcl > "$folder/settings.tcl"
grep -v -e '^ *- u_script_ram.u_macro_hi ' "$floorplan" > "$folder/floorplan.def"

FLOW_SETTINGS=$folder/settings.tcl PLACED_DEF=$folder/placed.def FLOORPLAN_DEF=$folder/floorplan.def $openroad -no_init -exit scripts/check_floorplan.tcl \
  > "$folder/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$folder/check.log"

missing=0
for name in macro_orientation macros_released pin_sides pins_released settings_signal utilization; do
  if ! grep -q "^FAIL $name " "$folder/check.log"; then
    echo "the check did not catch the planted fault in $name"
    missing=1
  fi
done
if [ "$status" -eq 0 ] || [ "$missing" -ne 0 ]; then
  echo "floorplan fault case: not caught"
  exit 1
fi
echo "floorplan fault case: caught"
