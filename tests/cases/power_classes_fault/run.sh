#!/bin/sh
# the class table must stop on a table without the leakage column and on an activity line cut short,
# and must fail where one clock gate never opens
set -u
table=$1
activity=$2
folder=build/power_classes_fault
mkdir -p "$folder"

sed '1s/\tleakage_w\t/\tleak_w\t/' "$table" > "$folder/instances.tsv"
cp "$(dirname "$table")/clocks.log" "$folder/clocks.log"
if python3 scripts/power_classes.py "$folder/instances.tsv" "$activity" > "$folder/column.log"; then
  echo "power classes fault case: missing column not caught"
  exit 1
fi

cp "$table" "$folder/instances.tsv"
sed '2s/ [^ ]*}$/}/' "$activity" > "$folder/activity.tcl"
if cmp -s "$activity" "$folder/activity.tcl"; then
  echo "power classes fault case: no activity line to cut"
  exit 1
fi
if python3 scripts/power_classes.py "$folder/instances.tsv" "$folder/activity.tcl" > "$folder/line.log"; then
  echo "power classes fault case: unparsed line not caught"
  exit 1
fi
# the first gate of the table held closed
gate=$(grep -m1 '__sdlclkp_' "$table" | cut -f1)
GATE_PIN="$gate.GCLK" python3 -c '
import os, sys
pin = os.environ["GATE_PIN"].replace("[", "\\[").replace("]", "\\]")
prefix = f"set \"::so::activity({pin})\" "
lines = sys.stdin.read().splitlines()
hits = [i for i, line in enumerate(lines) if line.startswith(prefix)]
if len(hits) != 1:
    sys.exit(f"{len(hits)} activity lines for {pin}")
lines[hits[0]] = prefix + "{0 0}"
print("\n".join(lines))
' < "$activity" > "$folder/activity.tcl" || { echo "power classes fault case: no gate to close"; exit 1; }
if python3 scripts/power_classes.py "$folder/instances.tsv" "$folder/activity.tcl" > "$folder/gate.log" 2> "$folder/gate.err"; then
  echo "power classes fault case: closed gate not caught"
  exit 1
fi
gates=$(grep -c '__sdlclkp_' "$table")
if ! grep -qxF "power_classes: 1 of $gates clock gates never open in the workload: $gate" "$folder/gate.err"; then
  echo "power classes fault case: closed gate failed for another reason"
  cat "$folder/gate.err"
  exit 1
fi
echo "power classes fault case: caught"
