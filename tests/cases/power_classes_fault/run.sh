#!/bin/sh
# the class table must stop on a table without the leakage column and on an activity line cut short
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
echo "power classes fault case: caught"
