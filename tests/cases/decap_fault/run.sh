#!/bin/sh
# each item that the planted faults break must pass on the routed layout and fail on the
# damaged copies, naming its fault
set -u
folder=$1
openroad=${OPENROAD:-openroad}
region=ring
target=sequencer
mkdir -p "$folder"

CHECK_PART=decap $openroad -no_init -exit scripts/check_base_layers.tcl > "$folder/clean.log" 2>&1

FAULT_DEF=$folder/final.def FAULT_NETLIST=$folder/final.v $openroad -no_init -exit tests/cases/decap_fault/plant.tcl \
  > "$folder/plant.log" 2>&1 || { tail -n 20 "$folder/plant.log"; exit 1; }
grep '^fault ' "$folder/plant.log"
moved=$(sed -n 's/^fault moved //p' "$folder/plant.log")

ROUTED_DEF=$folder/final.def ROUTED_NETLIST=$folder/final.v CHECK_PART=decap $openroad -no_init -exit \
  scripts/check_base_layers.tcl > "$folder/check.log" 2>&1
status=$?
sed -n '/^region /,$p' "$folder/check.log"

missing=0
for item in "budget:pF placed" "rows:$moved off a row site" "room:bins of" "netlist:decap_fault/VPWR on decap_fault_net"; do
  name=${item%%:*}
  text=${item#*:}
  if ! grep -q "^PASS $name " "$folder/clean.log"; then
    echo "$name does not pass on the routed layout"
    missing=1
  elif ! grep "^FAIL $name " "$folder/check.log" | grep -qF "$text"; then
    echo "the check did not catch the planted fault in $name"
    missing=1
  fi
done

# the second copy moves one region's decaps to another, which the total alone does not see
box() {
  sed -n "s/^box $1 //p" "$folder/clean.log"
}
FAULT_REGION=$region FAULT_REGION_BOX=$(box $region) FAULT_TARGET=$target FAULT_TARGET_BOX=$(box $target) \
  FAULT_DEF=$folder/region.def $openroad -no_init -exit tests/cases/decap_fault/plant_region.tcl \
  > "$folder/plant_region.log" 2>&1 || { tail -n 20 "$folder/plant_region.log"; exit 1; }
grep '^fault ' "$folder/plant_region.log"
ROUTED_DEF=$folder/region.def CHECK_PART=decap $openroad -no_init -exit scripts/check_base_layers.tcl \
  > "$folder/check_region.log" 2>&1
region_status=$?
grep -E '^(PASS|FAIL|OPEN)' "$folder/check_region.log"
if ! grep -q "^PASS $region " "$folder/clean.log"; then
  echo "$region does not pass on the routed layout"
  missing=1
elif ! grep -q "^FAIL $region " "$folder/check_region.log" || ! grep -q "^PASS budget " "$folder/check_region.log"; then
  echo "the check did not catch the $region region's decaps moved to the $target region"
  missing=1
fi

if [ "$status" -eq 0 ] || [ "$region_status" -eq 0 ] || [ "$missing" -ne 0 ] || [ -z "$moved" ]; then
  echo "decap fault case: not caught"
  exit 1
fi
echo "decap fault case: caught (budget, rows, room, netlist, and the $region region)"
