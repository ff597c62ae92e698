#!/bin/sh
# the comparison of two abstracts must fail on a copy with one pin moved by 5 um
set -u
lef=$1
folder=$2
mkdir -p "$folder"
python3 - "$lef" "$folder/moved.lef" <<'PLANT'
import re
import sys
text = open(sys.argv[1]).read()
port = text.index("PORT", text.index("PIN clk"))
rect = re.compile(r"RECT\s+(\S+)").search(text, port)
open(sys.argv[2], "w").write(text[:rect.start(1)] + f"{float(rect.group(1)) + 5.0:g}" + text[rect.end(1):])
PLANT
if python3 scripts/compare_abstracts.py "$lef" "$folder/moved.lef" > "$folder/compare.log"; then
  cat "$folder/compare.log"
  echo "abstract change case: not caught"
  exit 1
fi
grep -q '^differs: pin clk' "$folder/compare.log" || { cat "$folder/compare.log"; echo "abstract change case: clk not named"; exit 1; }
echo "abstract change case: caught (pin clk moved)"
