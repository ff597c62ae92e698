#!/bin/sh
# each item that the planted faults break must pass on the routed layout and fail on the
# damaged copy, naming its fault
set -u
folder=$1
openroad=${OPENROAD:-openroad}
mkdir -p "$folder"

CHECK_PART=spares $openroad -no_init -exit scripts/check_base_layers.tcl > "$folder/clean.log" 2>&1

FAULT_DEF=$folder/final.def FAULT_NETLIST=$folder/final.v $openroad -no_init -exit tests/cases/spare_fault/plant.tcl \
  > "$folder/plant.log" 2>&1 || { tail -n 20 "$folder/plant.log"; exit 1; }
grep '^fault ' "$folder/plant.log"
input=$(sed -n 's/^fault input //p' "$folder/plant.log")
output=$(sed -n 's/^fault output //p' "$folder/plant.log")

ROUTED_DEF=$folder/final.def ROUTED_NETLIST=$folder/final.v CHECK_PART=spares $openroad -no_init -exit \
  scripts/check_base_layers.tcl > "$folder/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|OPEN)' "$folder/check.log"

# the removed island shows in the reach or, failing that, the count
island=""
for name in reach count; do
  if grep -q "^PASS $name " "$folder/clean.log" && grep -q "^FAIL $name " "$folder/check.log"; then
    island=$name
  fi
done
missing=0
if [ -z "$island" ]; then
  echo "the removed island was not caught: reach and count do not both pass on the routed layout and fail here"
  missing=1
fi
for item in "tied:$input open" "netlist_tied:$input open" "open:$output drives spare_fault_load into " \
  "netlist_open:$output drives spare_fault_load into "; do
  name=${item%%:*}
  text=${item#*:}
  if ! grep -q "^PASS $name " "$folder/clean.log"; then
    echo "$name does not pass on the routed layout"
    missing=1
  elif ! grep "^FAIL $name " "$folder/check.log" | grep -qF "$text"; then
    echo "the check did not name $text in $name"
    missing=1
  fi
done
if [ "$status" -eq 0 ] || [ "$missing" -ne 0 ] || [ -z "$input" ] || [ -z "$output" ]; then
  echo "spare fault case: not caught"
  exit 1
fi
echo "spare fault case: caught ($island, tied, open, in the DEF and the netlist)"
