#!/bin/sh
# the class table must stop on a table without the leakage column, on an activity line cut short,
# on a workload log without the stream window and on a probe run of another window, and must fail
# where one clock gate never opens in the whole run
set -u
table=$1
activity=$2
probe=$3
folder=build/power_classes_fault
mkdir -p "$folder"
run_log="$(dirname "$activity")/run.log"

sed '1s/\tleakage_w\t/\tleak_w\t/' "$table" > "$folder/instances.tsv"
cp "$(dirname "$table")/clocks.log" "$folder/clocks.log"
if python3 scripts/power_classes.py "$folder/instances.tsv" "$activity" "$probe" > "$folder/column.log" 2>&1; then
  echo "power classes fault case: missing column not caught"
  exit 1
fi

cp "$table" "$folder/instances.tsv"
cp "$run_log" "$folder/run.log"
sed '2s/ [^ ]*}$/}/' "$activity" > "$folder/activity.tcl"
if cmp -s "$activity" "$folder/activity.tcl"; then
  echo "power classes fault case: no activity line to cut"
  exit 1
fi
if python3 scripts/power_classes.py "$folder/instances.tsv" "$folder/activity.tcl" "$probe" > "$folder/line.log" 2>&1; then
  echo "power classes fault case: unparsed line not caught"
  exit 1
fi

# the workload log without its window, and a probe run of a window one cycle longer
cp "$activity" "$folder/activity.tcl"
grep -v '^FIGURE stream_end_ns ' "$run_log" > "$folder/run.log"
if python3 scripts/power_classes.py "$folder/instances.tsv" "$folder/activity.tcl" "$probe" > "$folder/window.log" 2>&1; then
  echo "power classes fault case: workload log without the window not caught"
  exit 1
fi
cp "$run_log" "$folder/run.log"
awk '$1 == "WINDOW" && $2 == "to_ns" { $3 = $3 + 10 } { print }' "$probe" > "$folder/probe.log"
if python3 scripts/power_classes.py "$folder/instances.tsv" "$folder/activity.tcl" "$folder/probe.log" > "$folder/other.log" 2> "$folder/other.err"; then
  echo "power classes fault case: probe run of another window not caught"
  exit 1
fi
if ! grep -q "the probe run's window is not" "$folder/other.err"; then
  echo "power classes fault case: probe run of another window failed for another reason"
  cat "$folder/other.err"
  exit 1
fi

# the first gate that stays closed in the window, held closed in the whole run too
gate=$(python3 -c '
import re, sys
for line in open(sys.argv[1]):
    match = re.match(r"^set \"::so::activity\((.+)\.GCLK\)\" \{0 ", line)
    if match and "_gate" in match[1]:
        print(match[1].replace("\\", ""))
        break
' "$activity")
if [ -z "$gate" ]; then
  echo "power classes fault case: no gate closed in the window"
  exit 1
fi
GATE="$gate" awk '$1 == "GATE" && $2 == "pxe_tb.dut." ENVIRON["GATE"] ".u_gate_probe" { $3 = 0; hit = 1 } { print }
  END { if (!hit) exit 1 }' "$probe" > "$folder/probe.log" || { echo "power classes fault case: $gate has no probe count"; exit 1; }
if python3 scripts/power_classes.py "$folder/instances.tsv" "$folder/activity.tcl" "$folder/probe.log" > "$folder/gate.log" 2> "$folder/gate.err"; then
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
