#!/bin/sh
# the decap budget must stop on a report without the wire capacitance and on a DEF without decap
# cells, and must pass where the cells switch 20 mW, whose budget the placed decap covers
set -u
report=$1
def=$2
folder=build/decap_window_fault
mkdir -p "$folder"

python3 -c '
import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
json.dump({"figures": {name: value for name, value in figures.items() if not name.startswith("wire_capacitance_")}},
          open(sys.argv[2], "w"))
figures["power_mw"] = figures["macro_power_mw"] + 20.0
json.dump({"figures": figures}, open(sys.argv[3], "w"))
' "$report" "$folder/no_wire.json" "$folder/low.json" || { echo "decap window fault case: cannot read $report"; exit 1; }
if python3 scripts/decap_window.py --report "$folder/no_wire.json" --def "$def" > "$folder/no_wire.log" 2>&1; then
  echo "decap window fault case: report without the wire capacitance not caught"
  exit 1
fi
grep -v '__decap_' "$def" > "$folder/no_decap.def"
if python3 scripts/decap_window.py --report "$report" --def "$folder/no_decap.def" > "$folder/no_decap.log" 2>&1; then
  echo "decap window fault case: DEF without decap cells not caught"
  exit 1
fi
if ! python3 scripts/decap_window.py --report "$folder/low.json" --def "$def" > "$folder/low.log" 2>&1; then
  echo "decap window fault case: a budget under the placed decap failed"
  cat "$folder/low.log"
  exit 1
fi
echo "decap window fault case: caught"
