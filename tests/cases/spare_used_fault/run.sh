#!/bin/sh
# the spare check of a change must fail when its list leaves out a spare that the change uses,
# and when it names an unused flop, which is on no clock
set -u
used=$1
folder=$2
openroad=${OPENROAD:-openroad}
mkdir -p "$folder"

grep -v '^spare_i34_xor2_0$' "$used" > "$folder/missing.txt"
{ cat "$used"; echo spare_i00_dff_0; } > "$folder/unclocked.txt"
test "$(wc -l < "$folder/missing.txt")" -lt "$(wc -l < "$used")" || { echo "spare_i34_xor2_0 is not in $used"; exit 1; }

missing=0
SPARES_USED=$folder/missing.txt CHECK_PART=spares $openroad -no_init -exit scripts/check_base_layers.tcl \
  > "$folder/missing.log" 2>&1
status_missing=$?
SPARES_USED=$folder/unclocked.txt CHECK_PART=spares $openroad -no_init -exit scripts/check_base_layers.tcl \
  > "$folder/unclocked.log" 2>&1
status_unclocked=$?
grep -E '^FAIL' "$folder/missing.log" "$folder/unclocked.log" | cut -c 1-200

for item in "missing:tied:spare_i34_xor2_0/A on " "missing:open:spare_i34_xor2_0/X drives " \
  "missing:netlist_tied:spare_i34_xor2_0/A on " "unclocked:clock:spare_i00_dff_0/CLK of a used flop" \
  "unclocked:netlist_clock:spare_i00_dff_0/CLK of a used flop"; do
  log=${item%%:*}
  rest=${item#*:}
  name=${rest%%:*}
  text=${rest#*:}
  if ! grep "^FAIL $name " "$folder/$log.log" | grep -qF "$text"; then
    echo "$log: $name did not fail with '$text'"
    missing=1
  fi
done
if [ "$status_missing" -eq 0 ] || [ "$status_unclocked" -eq 0 ] || [ "$missing" -ne 0 ]; then
  echo "spare used fault case: not caught"
  exit 1
fi
echo "spare used fault case: caught"
