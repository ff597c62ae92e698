#!/bin/sh
# each item that the planted faults break must pass on the routed layout and fail on the
# damaged copy, naming its fault
set -u
folder=$1
openroad=${OPENROAD:-openroad}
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
if [ "$status" -eq 0 ] || [ "$missing" -ne 0 ] || [ -z "$moved" ]; then
  echo "decap fault case: not caught"
  exit 1
fi
echo "decap fault case: caught (budget, rows, room, netlist)"
